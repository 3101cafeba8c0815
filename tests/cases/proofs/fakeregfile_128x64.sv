// the SRAM macros for the proofs: both copies of the design read the same free word each
// cycle, from inputs of the proof, so the proof must hold their pins equal
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  assign rdata_out = proof.queue_read_data;

endmodule
