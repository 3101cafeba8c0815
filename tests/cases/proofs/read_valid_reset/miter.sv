module proof (
  input  logic        clk,
  input  logic        write_reset_n,
  input  logic        write_valid,
  input  logic [1:0]  write_data,
  input  logic        read_reset_n,
  input  logic        quiet
);

  `define FIFO_PORTS(side) \
    .write_clk (clk), .write_reset_n (write_reset_n), .write_valid (write_valid), .write_data (write_data), \
    .write_free (side``_write_free), .read_clk (clk), .read_reset_n (read_reset_n), \
    .read_valid (side``_read_valid), .read_data (side``_read_data)

  logic [4:0]  gold_write_free;
  logic        gold_read_valid;
  logic [1:0]  gold_read_data;
  logic [4:0]  mutant_write_free;
  logic        mutant_read_valid;
  logic [1:0]  mutant_read_data;

  async_fifo #(.WIDTH (2), .DEPTH (16)) gold (`FIFO_PORTS(gold));
  async_fifo_mutant #(.WIDTH (2), .DEPTH (16)) mutant (`FIFO_PORTS(mutant));

  logic first = 1'b1;
  logic reset_before = 1'b1;
  always_ff @(posedge clk) begin
    first <= 1'b0;
    reset_before <= !read_reset_n;
  end

  always_comb begin
    if (first) begin
      assume (!read_reset_n && !write_reset_n);
      assume (`include "registers.svh" );
      for (int i = 0; i < 16; i++) begin
        assume (gold.memory[i] == mutant.memory[i]);
      end
    end

`ifndef UNASSUMED
    // the link is quiet while the read side is in reset and in the first cycle after it, since
    // the quiet timer takes REPLAY_TIMEOUT, which is never 0, in every cycle of the reset
    if (!read_reset_n || reset_before) begin
      assume (quiet);
    end
`endif

    // what link_port takes from the read side, and every register but read_valid
    assert ((gold_read_valid && !quiet) == (mutant_read_valid && !quiet));
    assert (gold_read_data == mutant_read_data);
    assert (gold_write_free == mutant_write_free);
    assert (`include "registers.svh" );
    for (int i = 0; i < 16; i++) begin
      assert (gold.memory[i] == mutant.memory[i]);
    end
    if (!first && read_reset_n && !reset_before) begin
      assert (gold_read_valid == mutant_read_valid);
    end
  end

endmodule
