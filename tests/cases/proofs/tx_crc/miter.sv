module proof (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        word_valid,
  input  logic [1:0]  word_type,
  input  logic [63:0] word_data
);

  localparam logic [1:0] TYPE_TRAILER = 2'b00;
  localparam logic [1:0] TYPE_CONTROL = 2'b01;
  localparam logic [1:0] TYPE_HEADER  = 2'b10;
  localparam logic [1:0] TYPE_BODY    = 2'b11;

  logic [63:0] gold_tx_data;
  logic [1:0]  gold_tx_type;
  logic [63:0] mutant_tx_data;
  logic [1:0]  mutant_tx_type;

  tx_back_end gold (
    .clk        (clk),
    .reset_n    (reset_n),
    .word_valid (word_valid),
    .word_type  (word_type),
    .word_data  (word_data),
    .tx_data    (gold_tx_data),
    .tx_type    (gold_tx_type)
  );

  tx_back_end_mutant mutant (
    .clk        (clk),
    .reset_n    (reset_n),
    .word_valid (word_valid),
    .word_type  (word_type),
    .word_data  (word_data),
    .tx_data    (mutant_tx_data),
    .tx_type    (mutant_tx_type)
  );

  // framing of the words that leave the transmit FIFO
  logic first = 1'b1;
  logic in_packet = 1'b0;
  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!reset_n) begin
      in_packet <= 1'b0;
    end else if (word_valid && word_type == TYPE_HEADER) begin
      in_packet <= 1'b1;
    end else if (word_valid && word_type == TYPE_TRAILER) begin
      in_packet <= 1'b0;
    end
  end

  always_comb begin
    if (first) begin
      assume (!reset_n && !in_packet);
      assume (`include "registers.svh" );
    end

`ifndef UNASSUMED
    // a packet is a header, body words and a trailer, and control words come only between
    // packets; the back end is reset with the FIFO's read side, so between packets
    if (word_valid && (word_type == TYPE_BODY || word_type == TYPE_TRAILER)) begin
      assume (in_packet);
    end
    if (word_valid && word_type == TYPE_CONTROL) begin
      assume (!in_packet);
    end
`endif

    assert (gold_tx_data == mutant_tx_data && gold_tx_type == mutant_tx_type);
    assert (gold.crc_state == mutant.crc_state || !in_packet);
  end

endmodule
