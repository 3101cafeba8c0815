// the register file for the proofs of the send side: a read loads the proof's free word into the
// read register, which holds it until the next read, as the macro's does. Copies that read in the
// same cycle read the same word, so the proof must hold their write pins and read addresses equal.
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

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= proof.queue_read_data;
    end
  end

endmodule
