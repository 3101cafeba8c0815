module proof (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         fifo_reset_n,
  input  logic         from_xbar_valid,
  input  logic [63:0]  from_xbar_data,
  input  logic         from_xbar_bad,
  input  logic         link_up,
  input  logic         clear,
  input  logic         init_due,
  input  logic         init_seen,
  input  logic         up_entry,
  input  logic [7:0]   expected,
  input  logic [7:0]   credit_count,
  input  logic         nak_due,
  input  logic         ack_request,
  input  logic         ack_valid,
  input  logic [7:0]   ack_value,
  input  logic         nak_valid,
  input  logic [7:0]   nak_value,
  input  logic         credit_valid,
  input  logic         credit_from_init,
  input  logic [7:0]   credit_value,
  input  logic [15:0]  replay_timeout,
  input  logic [4:0]  fifo_free,
  input  logic [127:0] store_read_data
);

  `define TX_LINK_CONTROL_PORTS(side) \
    .clk (clk), .reset_n (reset_n), .fifo_reset_n (fifo_reset_n), .from_xbar_valid (from_xbar_valid), \
    .from_xbar_data (from_xbar_data), .from_xbar_bad (from_xbar_bad), .from_xbar_credit (side``_from_xbar_credit), \
    .link_up (link_up), .clear (clear), .init_due (init_due), .init_seen (init_seen), .up_entry (up_entry), \
    .init_sent (side``_init_sent), .expected (expected), .credit_count (credit_count), .nak_due (nak_due), \
    .nak_done (side``_nak_done), .ack_request (ack_request), .ack_valid (ack_valid), .ack_value (ack_value), \
    .nak_valid (nak_valid), .nak_value (nak_value), .credit_valid (credit_valid), \
    .credit_from_init (credit_from_init), .credit_value (credit_value), .replay_timeout (replay_timeout), \
    .fifo_free (fifo_free), .fifo_write (side``_fifo_write), .fifo_data (side``_fifo_data), \
    .packet_sent (side``_packet_sent)

  logic        gold_from_xbar_credit;
  logic        gold_init_sent;
  logic        gold_nak_done;
  logic        gold_fifo_write;
  logic [65:0] gold_fifo_data;
  logic        gold_packet_sent;
  logic        mutant_from_xbar_credit;
  logic        mutant_init_sent;
  logic        mutant_nak_done;
  logic        mutant_fifo_write;
  logic [65:0] mutant_fifo_data;
  logic        mutant_packet_sent;

  tx_link_control gold (`TX_LINK_CONTROL_PORTS(gold));
  tx_link_control_mutant mutant (`TX_LINK_CONTROL_PORTS(mutant));

  // reset history
  logic first = 1'b1;
  logic fifo_reset_before = 1'b0;
  logic fifo_reset_before_2 = 1'b0;
  always_ff @(posedge clk) begin
    first <= 1'b0;
    fifo_reset_before <= !fifo_reset_n;
    fifo_reset_before_2 <= fifo_reset_before;
  end

  always_comb begin
    if (first) begin
      assume (!reset_n && !fifo_reset_n);
      assume (`include "registers.svh" );
    end

`ifndef UNASSUMED
    // in link_port the reset hold keeps the FIFO reset for 4 cycles or more, and while the
    // FIFO is in reset the link state is held out of UP, but for its clearing cycle
    assume (!(fifo_reset_before && !fifo_reset_before_2 && fifo_reset_n));
    assume (fifo_reset_n || !link_up || clear);
`endif

    // ports and store pins
    assert (gold_from_xbar_credit == mutant_from_xbar_credit);
    assert (gold_init_sent == mutant_init_sent);
    assert (gold_nak_done == mutant_nak_done);
    assert (gold_packet_sent == mutant_packet_sent);
    assert (gold_fifo_write == mutant_fifo_write);
    assert (!gold_fifo_write || gold_fifo_data == mutant_fifo_data);
    assert (gold.u_store_ram.enable == mutant.u_store_ram.enable);
    assert (!gold.u_store_ram.enable || (gold.u_store_ram.write == mutant.u_store_ram.write &&
                                         gold.u_store_ram.address == mutant.u_store_ram.address));
    assert (!(gold.u_store_ram.enable && gold.u_store_ram.write) ||
            gold.u_store_ram.write_data == mutant.u_store_ram.write_data);

    // every register, read_pending but in a cycle after one of the FIFO reset
    assert (`include "registers_but_read_pending.svh" );
    assert (gold.read_pending == mutant.read_pending || fifo_reset_before);
  end

endmodule
