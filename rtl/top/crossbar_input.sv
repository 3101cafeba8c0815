module crossbar_input #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_bad,
  output logic        in_credit,
  input  logic        granted,
  output logic        head_valid,
  output logic        head_bad,
  output logic [63:0] head_data,
  output logic [7:0]  head_request,
  output logic        idle
);

  // the head register is one of the DEPTH words, so the array behind it has one slot fewer
  localparam int SLOTS = DEPTH - 1;

  logic [2:0]  arrival_position;
  logic        arrival_header;
  logic [65:0] arrival_word;

  logic [65:0]      slot_word [SLOTS];
  logic [SLOTS-1:0] write_select;
  logic [SLOTS-1:0] read_select;
  logic [65:0]      slot_head;
  logic [2:0]       fill;
  logic        array_empty;

  logic        head_header;
  logic        pop;
  logic        load;
  logic [65:0] source_word;
  logic        source_valid;
  logic        source_header;
  logic [63:0] source_data;
  logic        array_write;
  logic        array_read;

  // word position of arrivals
  assign arrival_header = (arrival_position == 3'd0);
  assign arrival_word = {arrival_header, in_bad, in_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_position <= 3'd0;
    end else if (in_valid) begin
      arrival_position <= arrival_position + 3'd1;
    end
  end

  // head register update
  assign pop = granted || (head_valid && !head_header);
  assign load = !head_valid || pop;
  assign array_empty = (fill == 3'd0);
  always_comb begin
    slot_head = 66'd0;
    for (int k = 0; k < SLOTS; k++) begin
      slot_head = slot_head | ({66{read_select[k]}} & slot_word[k]);
    end
  end

  assign source_word = array_empty ? arrival_word : slot_head;
  assign source_valid = !array_empty || in_valid;
  assign source_header = source_word[65];
  assign source_data = source_word[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_request <= 8'd0;
    end else if (load) begin
      head_valid <= source_valid;
      head_request <= (source_valid && source_header) ? (8'd1 << source_data[42:40]) : 8'd0;
    end
  end

  // route shift on the header, one hop consumed
  always_ff @(posedge clk) begin
    if (load) begin
      head_header <= source_header;
      head_bad <= source_word[64];
      head_data[63:40] <= source_header ? {3'd0, source_data[63:43]} : source_data[63:40];
      head_data[39:0] <= source_data[39:0];
    end
  end

  // buffer array behind the head, one-hot pointers
  assign array_write = in_valid && !(load && array_empty);
  assign array_read = load && !array_empty;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (array_write && write_select[k]) begin
        slot_word[k] <= arrival_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= SLOTS'(1);
      read_select <= SLOTS'(1);
      fill <= 3'd0;
    end else begin
      if (array_write) begin
        write_select <= {write_select[SLOTS-2:0], write_select[SLOTS-1]};
      end
      if (array_read) begin
        read_select <= {read_select[SLOTS-2:0], read_select[SLOTS-1]};
      end
      if (array_write && !array_read) begin
        fill <= fill + 3'd1;
      end else if (array_read && !array_write) begin
        fill <= fill - 3'd1;
      end
    end
  end

  // no word of a packet held or still to come, and no credit owed to the port; the head is filled
  // before the array, so an empty head means an empty array
  assign idle = !head_valid && (arrival_position == 3'd0) && !in_credit;

  // one credit per word that leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= pop;
    end
  end

endmodule
