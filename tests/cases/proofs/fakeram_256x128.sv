// the SRAM macros for the proofs: both copies of the design read the same free word each
// cycle, from inputs of the proof, so the proof must hold their pins equal
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  assign rd_out = proof.store_read_data;

endmodule
