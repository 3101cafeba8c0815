// the clock-crossing FIFO cut at its core sides: the receive FIFO's read side and the transmit
// FIFO's free count come from inputs of the proof, which states how they behave in reset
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

  assign write_free = proof.tx_fifo_free;
  assign read_valid = proof.rx_word_valid;
  assign read_data = WIDTH'(proof.rx_word);

endmodule
