module rx_front_end (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [63:0] rx_data,
  input  logic [1:0]  rx_type,
  output logic        write_valid,
  output logic [65:0] write_data
);

  localparam logic [1:0] TYPE_IDLE    = 2'b00;
  localparam logic [1:0] TYPE_CONTROL = 2'b01;
  localparam logic [1:0] TYPE_HEADER  = 2'b10;
  localparam logic [1:0] TYPE_BODY    = 2'b11;

  logic [63:0] data_held;
  logic [1:0]  type_held;
  logic        open;
  logic [2:0]  index;
  logic [31:0] crc_state;

  logic [31:0] crc_input;
  logic [31:0] crc_next;
  logic [31:0] control_state;
  logic        control_good;
  logic        is_header;
  logic        is_body;
  logic        is_trailer;
  logic        trailer_good;
  logic        trailer_inverted;

  // input register; the word type and the framing below are cleared at the assertion of a
  // reset, since rx_clk may be stopped while it is asserted
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      type_held <= TYPE_IDLE;
    end else begin
      type_held <= rx_type;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_held <= 64'd0;
    end else begin
      data_held <= rx_data;
    end
  end

  // crc of packets and control words
  assign is_header = type_held == TYPE_HEADER;
  assign is_body = type_held == TYPE_BODY && open && index != 3'd7;
  assign is_trailer = type_held == TYPE_BODY && open && index == 3'd7;
  assign crc_input = is_header ? 32'hFFFFFFFF : crc_state;

  crc32_step #(
    .WIDTH (64)
  ) u_packet_crc (
    .state      (crc_input),
    .data       (data_held),
    .next_state (crc_next)
  );

  crc32_step #(
    .WIDTH (32)
  ) u_control_crc (
    .state      (32'hFFFFFFFF),
    .data       (data_held[63:32]),
    .next_state (control_state)
  );

  assign control_good = data_held[31:0] == ~control_state;
  assign trailer_good = data_held[31:0] == ~crc_state;
  assign trailer_inverted = data_held[31:0] == crc_state;

  // framing
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      open <= 1'b0;
      index <= 3'd0;
    end else if (is_header) begin
      open <= 1'b1;
      index <= 3'd1;
    end else if (is_body) begin
      index <= index + 3'd1;
    end else if (is_trailer) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      crc_state <= 32'hFFFFFFFF;
    end else if (is_header || is_body) begin
      crc_state <= crc_next;
    end
  end

  // fifo word: idle words, stray body words and control words with a bad crc are dropped;
  // a trailer travels as type 00 with its crc result in bits 1 (inverted) and 0 (good)
  assign write_valid = is_header || is_body || is_trailer || (type_held == TYPE_CONTROL && control_good);

  always_comb begin
    if (is_trailer) begin
      write_data = {2'b00, 62'd0, trailer_inverted, trailer_good};
    end else begin
      write_data = {type_held, data_held};
    end
  end

endmodule
