module tx_back_end (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        word_valid,
  input  logic [1:0]  word_type,
  input  logic [63:0] word_data,
  output logic [63:0] tx_data,
  output logic [1:0]  tx_type
);

  localparam logic [1:0] TYPE_TRAILER = 2'b00;
  localparam logic [1:0] TYPE_CONTROL = 2'b01;
  localparam logic [1:0] TYPE_HEADER  = 2'b10;
  localparam logic [1:0] TYPE_BODY    = 2'b11;

  logic [31:0] crc_state;
  logic [31:0] crc_input;
  logic [31:0] crc_next;
  logic [31:0] control_state;

  assign crc_input = (word_type == TYPE_HEADER) ? 32'hFFFFFFFF : crc_state;

  crc32_step #(
    .WIDTH (64)
  ) u_packet_crc (
    .state      (crc_input),
    .data       (word_data),
    .next_state (crc_next)
  );

  crc32_step #(
    .WIDTH (32)
  ) u_control_crc (
    .state      (32'hFFFFFFFF),
    .data       (word_data[63:32]),
    .next_state (control_state)
  );

  // output register; the trailer of a nullified packet (bit 0 set) carries the inverted crc.
  // the pins send idle words from the assertion of a reset, since the clock may be stopped
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tx_data <= 64'd0;
      tx_type <= 2'b00;
    end else if (!word_valid) begin
      tx_data <= 64'd0;
      tx_type <= 2'b00;
    end else begin
      case (word_type)
        TYPE_CONTROL: begin
          tx_data <= {word_data[63:32], ~control_state};
          tx_type <= TYPE_CONTROL;
        end
        TYPE_HEADER, TYPE_BODY: begin
          tx_data <= word_data;
          tx_type <= word_type;
        end
        TYPE_TRAILER: begin
          tx_data <= {32'd0, word_data[0] ? crc_state : ~crc_state};
          tx_type <= TYPE_BODY;
        end
      endcase
    end
  end

  // packet crc
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      crc_state <= 32'hFFFFFFFF;
    end else if (word_valid && (word_type == TYPE_HEADER || word_type == TYPE_BODY)) begin
      crc_state <= crc_next;
    end
  end

endmodule
