module proof (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic         tx_rst_n,
  input  logic         cfg_link_enable,
  input  logic [15:0]  cfg_replay_timeout,
  input  logic         cfg_stop,
  input  logic [63:0]  rx_data,
  input  logic [1:0]   rx_type,
  input  logic         to_xbar_credit,
  input  logic         from_xbar_valid,
  input  logic [63:0]  from_xbar_data,
  input  logic         from_xbar_bad,
  input  logic         rx_word_valid,
  input  logic [65:0]  rx_word,
  input  logic [4:0]   tx_fifo_free,
  input  logic [127:0] store_read_data,
  input  logic [63:0]  queue_read_data
);

  // one clock for the three domains: only the core_clk logic is compared, and the FIFOs are cut
  // at their core sides
  `define LINK_PORT_PORTS(side) \
    .core_clk (core_clk), .rx_clk (core_clk), .tx_clk (core_clk), .core_rst_n (core_rst_n), \
    .rx_rst_n (rx_rst_n), .tx_rst_n (tx_rst_n), .rx_data (rx_data), .rx_type (rx_type), \
    .tx_data (side``_tx_data), .tx_type (side``_tx_type), .to_xbar_valid (side``_to_xbar_valid), \
    .to_xbar_data (side``_to_xbar_data), .to_xbar_bad (side``_to_xbar_bad), .to_xbar_credit (to_xbar_credit), \
    .from_xbar_valid (from_xbar_valid), .from_xbar_data (from_xbar_data), .from_xbar_bad (from_xbar_bad), \
    .from_xbar_credit (side``_from_xbar_credit), .cfg_link_enable (cfg_link_enable), \
    .cfg_replay_timeout (cfg_replay_timeout), .cfg_stop (cfg_stop), .stat_link_up (side``_stat_link_up), \
    .stat_rx_packet (side``_stat_rx_packet), .stat_tx_packet (side``_stat_tx_packet), \
    .stat_parked (side``_stat_parked), \
    .scan_en (1'b0), .scan_in (4'd0), .scan_out (side``_scan_out)

  logic [63:0] gold_tx_data;
  logic [1:0]  gold_tx_type;
  logic        gold_to_xbar_valid;
  logic [63:0] gold_to_xbar_data;
  logic        gold_to_xbar_bad;
  logic        gold_from_xbar_credit;
  logic        gold_stat_link_up;
  logic        gold_stat_rx_packet;
  logic        gold_stat_tx_packet;
  logic        gold_stat_parked;
  logic [3:0]  gold_scan_out;
  logic [63:0] mutant_tx_data;
  logic [1:0]  mutant_tx_type;
  logic        mutant_to_xbar_valid;
  logic [63:0] mutant_to_xbar_data;
  logic        mutant_to_xbar_bad;
  logic        mutant_from_xbar_credit;
  logic        mutant_stat_link_up;
  logic        mutant_stat_rx_packet;
  logic        mutant_stat_tx_packet;
  logic        mutant_stat_parked;
  logic [3:0]  mutant_scan_out;

  link_port gold (`LINK_PORT_PORTS(gold));
  link_port_mutant mutant (`LINK_PORT_PORTS(mutant));

  // the crossbar's own reset synchronizer, as at the top
  logic xbar_rst_n;
  reset_sync u_xbar_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (xbar_rst_n)
  );

  // reset history
  logic first = 1'b1;
  logic early;
  logic early_before = 1'b0;
  logic early_before_2 = 1'b0;
  logic rx_read_reset_before = 1'b0;
  logic xbar_reset_before = 1'b0;
  assign early = mutant.core_reset_n && !gold.core_reset_n;
  always_ff @(posedge core_clk) begin
    first <= 1'b0;
    early_before <= early;
    early_before_2 <= early_before;
    rx_read_reset_before <= !gold.rx_fifo_read_reset_n;
    xbar_reset_before <= !xbar_rst_n;
  end

  always_comb begin
    if (first) begin
      assume (!core_rst_n);
      assume (`include "registers.svh" );
    end

`ifndef UNASSUMED
    // the receive FIFO's read_valid is a register that its read side's reset clears, the
    // transmit FIFO shows no room while its write side is in reset, and the crossbar's
    // out_valid and in_credit are registers that its reset clears
    if (rx_read_reset_before) begin
      assume (!rx_word_valid);
    end
    if (!gold.tx_fifo_write_reset_n) begin
      assume (tx_fifo_free == 5'd0);
    end
    if (xbar_reset_before) begin
      assume (!from_xbar_valid && !to_xbar_credit);
    end

    // the top's clock control holds the stop request low while the core reset is held, and for
    // 16 cycles after its release
    if (!gold.core_reset_n) begin
      assume (!cfg_stop);
    end
`endif

    // ports of the core_clk logic, the transmit FIFO's write side and the SRAM pins
    assert (gold_to_xbar_valid == mutant_to_xbar_valid);
    assert (!gold_to_xbar_valid || (gold_to_xbar_data == mutant_to_xbar_data &&
                                    gold_to_xbar_bad == mutant_to_xbar_bad));
    assert (gold_from_xbar_credit == mutant_from_xbar_credit);
    assert (gold_stat_link_up == mutant_stat_link_up);
    assert (gold_stat_rx_packet == mutant_stat_rx_packet);
    assert (gold_stat_tx_packet == mutant_stat_tx_packet);
    assert (gold_stat_parked == mutant_stat_parked);
    assert (gold.tx_fifo_write == mutant.tx_fifo_write);
    assert (!gold.tx_fifo_write || gold.tx_fifo_data == mutant.tx_fifo_data);
    assert (gold.u_rx_queue.u_queue_ram.write_enable == mutant.u_rx_queue.u_queue_ram.write_enable);
    assert (!gold.u_rx_queue.u_queue_ram.write_enable ||
            (gold.u_rx_queue.u_queue_ram.write_address == mutant.u_rx_queue.u_queue_ram.write_address &&
             gold.u_rx_queue.u_queue_ram.write_data == mutant.u_rx_queue.u_queue_ram.write_data));
    assert (gold.u_rx_queue.u_queue_ram.read_enable == mutant.u_rx_queue.u_queue_ram.read_enable);
    assert (!gold.u_rx_queue.u_queue_ram.read_enable ||
            gold.u_rx_queue.u_queue_ram.read_address == mutant.u_rx_queue.u_queue_ram.read_address);
    assert (gold.u_tx_link_control.u_store_ram.enable == mutant.u_tx_link_control.u_store_ram.enable);
    assert (!gold.u_tx_link_control.u_store_ram.enable ||
            (gold.u_tx_link_control.u_store_ram.write == mutant.u_tx_link_control.u_store_ram.write &&
             gold.u_tx_link_control.u_store_ram.address == mutant.u_tx_link_control.u_store_ram.address));
    assert (!(gold.u_tx_link_control.u_store_ram.enable && gold.u_tx_link_control.u_store_ram.write) ||
            gold.u_tx_link_control.u_store_ram.write_data == mutant.u_tx_link_control.u_store_ram.write_data);

    // the mutant's core logic leaves reset a cycle ahead of the original's; the FIFO sides and
    // the crossbar leave it with the original's or later
    if (!first) begin
      assert (mutant.u_core_reset_sync.stage1);
      assert (mutant.u_core_reset_sync.stage2 == gold.u_core_reset_sync.stage1);
      assert (!gold.u_core_reset_sync.stage2 || gold.u_core_reset_sync.stage1);
      assert (u_xbar_reset_sync.stage1 == gold.u_core_reset_sync.stage1 &&
              u_xbar_reset_sync.stage2 == gold.u_core_reset_sync.stage2);
      assert (!gold.u_rx_fifo_read_reset_sync.stage1 || gold.u_core_reset_sync.stage1);
      assert (!gold.u_rx_fifo_read_reset_sync.stage2 || gold.u_core_reset_sync.stage2);
      assert (!gold.u_tx_fifo_write_reset_sync.stage1 || gold.u_core_reset_sync.stage1);
      assert (!gold.u_tx_fifo_write_reset_sync.stage2 || gold.u_core_reset_sync.stage2);
      assert (!gold.rx_fifo_read_reset_n || gold.u_rx_fifo_read_reset_hold.hold_count == 2'd3);
      assert (!gold.tx_fifo_write_reset_n || gold.u_tx_fifo_write_reset_hold.hold_count == 2'd3);
      if (core_rst_n && !gold.u_core_reset_sync.stage1) begin
        assert (!gold.rx_fifo_read_reset_n && gold.u_rx_fifo_read_reset_hold.hold_count == 2'd0);
        assert (!gold.tx_fifo_write_reset_n && gold.u_tx_fifo_write_reset_hold.hold_count == 2'd0);
      end
    end

    // every register, but for those that the mutant's early cycle loads, in the cycle after it,
    // and the quiet timer, loaded from one of them, in the cycle after that
    if (early_before) begin
      assert (`include "registers_first.svh" );
    end else if (early_before_2) begin
      assert (`include "registers_second.svh" );
    end else begin
      assert (`include "registers.svh" );
    end
  end

endmodule
