module async_fifo #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 8
) (
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic [4:0]       write_free,
  input  logic             read_clk,
  input  logic             read_reset_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  // counts run over 2 * DEPTH steps; for a depth that is not a power of two they use
  // the middle of a wider gray sequence, whose ends also differ in one bit
  localparam int INDEX_BITS = (DEPTH > 8) ? 4 : 3;
  localparam int COUNT_BITS = INDEX_BITS + 1;
  localparam int SPAN = 2 * DEPTH;
  localparam int OFFSET = (1 << INDEX_BITS) - DEPTH;
  localparam logic [COUNT_BITS-1:0] LAST_COUNT = COUNT_BITS'(SPAN - 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] GRAY_START = COUNT_BITS'(OFFSET ^ (OFFSET >> 1));

  logic [WIDTH-1:0] memory [DEPTH];

  logic [COUNT_BITS-1:0] write_count;
  logic [COUNT_BITS-1:0] write_gray;
  logic [INDEX_BITS-1:0] write_index;
  logic [COUNT_BITS-1:0] write_gray_seen;
  logic [COUNT_BITS-1:0] read_count;
  logic [COUNT_BITS-1:0] read_gray;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] read_gray_seen;

  logic [COUNT_BITS-1:0] read_count_seen;
  logic [COUNT_BITS:0]   used;
  logic                  write_enable;
  logic [COUNT_BITS-1:0] write_count_next;
  logic [COUNT_BITS-1:0] read_count_next;
  logic                  empty;

  function automatic logic [COUNT_BITS-1:0] to_gray(input logic [COUNT_BITS-1:0] count);
    logic [COUNT_BITS-1:0] shifted;
    shifted = count + COUNT_BITS'(OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic logic [COUNT_BITS-1:0] from_gray(input logic [COUNT_BITS-1:0] gray);
    logic [COUNT_BITS-1:0] binary;
    binary[COUNT_BITS-1] = gray[COUNT_BITS-1];
    for (int bit_index = COUNT_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary - COUNT_BITS'(OFFSET);
  endfunction

  // write side
  sync_2ff #(
    .WIDTH (COUNT_BITS)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  assign read_count_seen = from_gray(read_gray_seen);

  always_comb begin
    if (write_count >= read_count_seen) begin
      used = {1'b0, write_count} - {1'b0, read_count_seen};
    end else begin
      used = {1'b0, write_count} + (COUNT_BITS+1)'(SPAN) - {1'b0, read_count_seen};
    end
  end

  assign write_enable = write_valid && write_reset_n && used != (COUNT_BITS+1)'(DEPTH);
  assign write_free = write_reset_n ? 5'(DEPTH) - 5'(used) : 5'd0;
  assign write_count_next = (write_count == LAST_COUNT) ? '0 : write_count + 1'b1;

  // pointers are cleared at the assertion of a side's reset, whether or not its clock runs
  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_count <= '0;
      write_gray <= GRAY_START;
      write_index <= '0;
    end else if (write_enable) begin
      write_count <= write_count_next;
      write_gray <= to_gray(write_count_next);
      write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      memory[write_index] <= write_data;
    end
  end

  // read side, never held: a word is taken as soon as it is seen
  sync_2ff #(
    .WIDTH (COUNT_BITS)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  assign empty = write_gray_seen == read_gray;
  assign read_count_next = (read_count == LAST_COUNT) ? '0 : read_count + 1'b1;

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_count <= '0;
      read_gray <= GRAY_START;
      read_index <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= !empty;
      if (!empty) begin
        read_count <= read_count_next;
        read_gray <= to_gray(read_count_next);
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (!empty) begin
      read_data <= memory[read_index];
    end
  end

endmodule
