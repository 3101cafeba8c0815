module link_port #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic        core_clk,
  input  logic        rx_clk,
  input  logic        tx_clk,
  input  logic        core_rst_n,
  input  logic        rx_rst_n,
  input  logic        tx_rst_n,
  input  logic [63:0] rx_data,
  input  logic [1:0]  rx_type,
  output logic [63:0] tx_data,
  output logic [1:0]  tx_type,
  output logic        to_xbar_valid,
  output logic [63:0] to_xbar_data,
  output logic        to_xbar_bad,
  input  logic        to_xbar_credit,
  input  logic        from_xbar_valid,
  input  logic [63:0] from_xbar_data,
  input  logic        from_xbar_bad,
  output logic        from_xbar_credit,
  input  logic        cfg_link_enable,
  input  logic [15:0] cfg_replay_timeout,
  input  logic        cfg_stop,
  output logic        stat_link_up,
  output logic        stat_rx_packet,
  output logic        stat_tx_packet,
  output logic        stat_parked,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int XBAR_CREDITS = 6;

  // resets
  logic core_reset_n;
  logic rx_source_n;
  logic tx_source_n;
  logic rx_write_synced_n;
  logic rx_read_synced_n;
  logic tx_write_synced_n;
  logic tx_read_synced_n;
  logic rx_reset_n;
  logic rx_fifo_read_reset_n;
  logic tx_fifo_write_reset_n;
  logic tx_reset_n;
  logic link_reset;

  // receive path
  logic        front_valid;
  logic [65:0] front_data;
  logic        rx_word_valid;
  logic [65:0] rx_word;
  logic        rx_word_taken;

  // receive link control to queue
  logic [4:0]  queue_head;
  logic [4:0]  queue_tail;
  logic        drain_valid;
  logic        drain_credit;
  logic        queue_write_valid;
  logic [3:0]  queue_write_slot;
  logic [2:0]  queue_write_word;
  logic [63:0] queue_write_data;
  logic        queue_write_last;
  logic        queue_write_bad;
  logic        queue_write_credit;
  logic        queue_end_valid;
  logic [3:0]  queue_end_slot;
  logic        queue_end_credit;
  logic        mark_credit;

  // receive side to transmit side
  logic [7:0]  expected;
  logic [7:0]  credit_count;
  logic        nak_due;
  logic        nak_done;
  logic        ack_request;
  logic        ack_valid;
  logic [7:0]  ack_value;
  logic        nak_valid;
  logic [7:0]  nak_value;
  logic        credit_valid;
  logic        credit_from_init;
  logic [7:0]  credit_value;
  logic        init_valid;
  logic        init_seen;
  logic        partner_active;
  logic        packet_accepted;
  logic        receive_idle;

  // link state
  logic        link_up;
  logic        send_seen;
  logic        init_due;
  logic        init_sent;
  logic        clear;
  logic        up_entry;
  logic        quiet;

  // transmit path
  logic [15:0] replay_timeout;
  logic        tx_fifo_write;
  logic [65:0] tx_fifo_data;
  logic [4:0]  tx_fifo_free;
  logic        tx_word_valid;
  logic [65:0] tx_word;
  logic        packet_sent;
  logic        transmit_idle;

  // region stop
  logic        stop_request;
  logic        queue_idle;

  // a fifo side is reset by the resets of both its clocks and by the link enable
  assign rx_source_n = rx_rst_n & core_rst_n & cfg_link_enable;
  assign tx_source_n = tx_rst_n & core_rst_n & cfg_link_enable;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_reset_n)
  );

  reset_sync u_rx_fifo_write_reset_sync (
    .clk         (rx_clk),
    .async_rst_n (rx_source_n),
    .sync_rst_n  (rx_write_synced_n)
  );

  reset_sync u_rx_fifo_read_reset_sync (
    .clk         (core_clk),
    .async_rst_n (rx_source_n),
    .sync_rst_n  (rx_read_synced_n)
  );

  reset_sync u_tx_fifo_write_reset_sync (
    .clk         (core_clk),
    .async_rst_n (tx_source_n),
    .sync_rst_n  (tx_write_synced_n)
  );

  reset_sync u_tx_fifo_read_reset_sync (
    .clk         (tx_clk),
    .async_rst_n (tx_source_n),
    .sync_rst_n  (tx_read_synced_n)
  );

  reset_hold #(
    .ASYNC_ASSERT (1'b1)
  ) u_rx_fifo_write_reset_hold (
    .clk        (rx_clk),
    .sync_rst_n (rx_write_synced_n),
    .rst_n      (rx_reset_n)
  );

  reset_hold u_rx_fifo_read_reset_hold (
    .clk        (core_clk),
    .sync_rst_n (rx_read_synced_n),
    .rst_n      (rx_fifo_read_reset_n)
  );

  reset_hold u_tx_fifo_write_reset_hold (
    .clk        (core_clk),
    .sync_rst_n (tx_write_synced_n),
    .rst_n      (tx_fifo_write_reset_n)
  );

  reset_hold #(
    .ASYNC_ASSERT (1'b1)
  ) u_tx_fifo_read_reset_hold (
    .clk        (tx_clk),
    .sync_rst_n (tx_read_synced_n),
    .rst_n      (tx_reset_n)
  );

  assign link_reset = !rx_fifo_read_reset_n || !tx_fifo_write_reset_n;

  // receive
  rx_front_end u_rx_front_end (
    .clk         (rx_clk),
    .reset_n     (rx_reset_n),
    .rx_data     (rx_data),
    .rx_type     (rx_type),
    .write_valid (front_valid),
    .write_data  (front_data)
  );

  async_fifo #(
    .WIDTH (66),
    .DEPTH (FIFO_DEPTH)
  ) u_rx_fifo (
    .write_clk     (rx_clk),
    .write_reset_n (rx_reset_n),
    .write_valid   (front_valid),
    .write_data    (front_data),
    .write_free    (),
    .read_clk      (core_clk),
    .read_reset_n  (rx_fifo_read_reset_n),
    .read_valid    (rx_word_valid),
    .read_data     (rx_word)
  );

  // words of the old session are dropped after a reset
  assign rx_word_taken = rx_word_valid && !quiet;

  rx_link_control u_rx_link_control (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .word_valid       (rx_word_taken),
    .word_type        (rx_word[65:64]),
    .word_data        (rx_word[63:0]),
    .link_up          (link_up),
    .clear            (clear),
    .queue_head       (queue_head),
    .drain_valid      (drain_valid),
    .drain_credit     (drain_credit),
    .nak_done         (nak_done),
    .queue_tail       (queue_tail),
    .write_valid      (queue_write_valid),
    .write_slot       (queue_write_slot),
    .write_word       (queue_write_word),
    .write_data       (queue_write_data),
    .write_last       (queue_write_last),
    .write_bad        (queue_write_bad),
    .write_credit     (queue_write_credit),
    .end_valid        (queue_end_valid),
    .end_slot         (queue_end_slot),
    .end_credit       (queue_end_credit),
    .mark_credit      (mark_credit),
    .expected         (expected),
    .credit_count     (credit_count),
    .nak_due          (nak_due),
    .ack_request      (ack_request),
    .ack_valid        (ack_valid),
    .ack_value        (ack_value),
    .nak_valid        (nak_valid),
    .nak_value        (nak_value),
    .credit_valid     (credit_valid),
    .credit_from_init (credit_from_init),
    .credit_value     (credit_value),
    .init_valid       (init_valid),
    .init_seen        (init_seen),
    .partner_active   (partner_active),
    .packet_accepted  (packet_accepted),
    .idle             (receive_idle)
  );

  rx_queue #(
    .XBAR_CREDITS (XBAR_CREDITS)
  ) u_rx_queue (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .write_valid    (queue_write_valid),
    .write_slot     (queue_write_slot),
    .write_word     (queue_write_word),
    .write_data     (queue_write_data),
    .write_last     (queue_write_last),
    .write_bad      (queue_write_bad),
    .write_credit   (queue_write_credit),
    .end_valid      (queue_end_valid),
    .end_slot       (queue_end_slot),
    .end_credit     (queue_end_credit),
    .mark_credit    (mark_credit),
    .queue_tail     (queue_tail),
    .queue_head     (queue_head),
    .drain_valid    (drain_valid),
    .drain_credit   (drain_credit),
    .to_xbar_valid  (to_xbar_valid),
    .to_xbar_data   (to_xbar_data),
    .to_xbar_bad    (to_xbar_bad),
    .to_xbar_credit (to_xbar_credit),
    .stop           (stop_request),
    .idle           (queue_idle)
  );

  // link state
  link_state u_link_state (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .link_reset     (link_reset),
    .replay_timeout (replay_timeout),
    .init_valid     (init_valid),
    .init_seen      (init_seen),
    .partner_active (partner_active),
    .init_sent      (init_sent),
    .link_up        (link_up),
    .send_seen      (send_seen),
    .init_due       (init_due),
    .clear          (clear),
    .up_entry       (up_entry),
    .quiet          (quiet)
  );

  // configuration
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      replay_timeout <= 16'd0;
      stop_request <= 1'b0;
    end else begin
      replay_timeout <= cfg_replay_timeout;
      stop_request <= cfg_stop;
    end
  end

  // transmit
  tx_link_control u_tx_link_control (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .fifo_reset_n     (tx_fifo_write_reset_n),
    .from_xbar_valid  (from_xbar_valid),
    .from_xbar_data   (from_xbar_data),
    .from_xbar_bad    (from_xbar_bad),
    .from_xbar_credit (from_xbar_credit),
    .link_up          (link_up),
    .clear            (clear),
    .init_due         (init_due),
    .init_seen        (send_seen),
    .up_entry         (up_entry),
    .init_sent        (init_sent),
    .expected         (expected),
    .credit_count     (credit_count),
    .nak_due          (nak_due),
    .nak_done         (nak_done),
    .ack_request      (ack_request),
    .ack_valid        (ack_valid),
    .ack_value        (ack_value),
    .nak_valid        (nak_valid),
    .nak_value        (nak_value),
    .credit_valid     (credit_valid),
    .credit_from_init (credit_from_init),
    .credit_value     (credit_value),
    .replay_timeout   (replay_timeout),
    .fifo_free        (tx_fifo_free),
    .fifo_write       (tx_fifo_write),
    .fifo_data        (tx_fifo_data),
    .packet_sent      (packet_sent),
    .idle             (transmit_idle)
  );

  async_fifo #(
    .WIDTH (66),
    .DEPTH (FIFO_DEPTH)
  ) u_tx_fifo (
    .write_clk     (core_clk),
    .write_reset_n (tx_fifo_write_reset_n),
    .write_valid   (tx_fifo_write),
    .write_data    (tx_fifo_data),
    .write_free    (tx_fifo_free),
    .read_clk      (tx_clk),
    .read_reset_n  (tx_reset_n),
    .read_valid    (tx_word_valid),
    .read_data     (tx_word)
  );

  tx_back_end u_tx_back_end (
    .clk        (tx_clk),
    .reset_n    (tx_reset_n),
    .word_valid (tx_word_valid),
    .word_type  (tx_word[65:64]),
    .word_data  (tx_word[63:0]),
    .tx_data    (tx_data),
    .tx_type    (tx_type)
  );

  // status; the region's clock gate closes two cycles after stat_parked rises, so each idle term
  // also holds the valid, credit and status pulses low through those two cycles
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stat_link_up <= 1'b0;
      stat_rx_packet <= 1'b0;
      stat_tx_packet <= 1'b0;
      stat_parked <= 1'b0;
    end else begin
      stat_link_up <= link_up;
      stat_rx_packet <= packet_accepted;
      stat_tx_packet <= packet_sent;
      stat_parked <= stop_request && queue_idle && receive_idle && transmit_idle;
    end
  end

  // chains are stitched after placement
  assign scan_out = 4'd0;

endmodule
