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
  input  logic [4:0]   fifo_free,
  input  logic [127:0] store_read_data
);

  localparam logic [1:0] TYPE_TRAILER = 2'b00;
  localparam logic [1:0] TYPE_CONTROL = 2'b01;
  localparam logic [1:0] TYPE_HEADER  = 2'b10;
  localparam logic [1:0] TYPE_BODY    = 2'b11;

  logic        from_xbar_credit;
  logic        init_sent;
  logic        nak_done;
  logic        fifo_write;
  logic [65:0] fifo_data;
  logic        packet_sent;

  tx_link_control dut (
    .clk              (clk),
    .reset_n          (reset_n),
    .fifo_reset_n     (fifo_reset_n),
    .from_xbar_valid  (from_xbar_valid),
    .from_xbar_data   (from_xbar_data),
    .from_xbar_bad    (from_xbar_bad),
    .from_xbar_credit (from_xbar_credit),
    .link_up          (link_up),
    .clear            (clear),
    .init_due         (init_due),
    .init_seen        (init_seen),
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
    .fifo_free        (fifo_free),
    .fifo_write       (fifo_write),
    .fifo_data        (fifo_data),
    .packet_sent      (packet_sent)
  );

  // words that the FIFO's write side takes; its reset flushes both sides and the back end
  logic first = 1'b1;
  logic reset_before = 1'b0;
  logic in_packet = 1'b0;
  logic written;
  assign written = fifo_write && fifo_reset_n;
  always_ff @(posedge clk) begin
    first <= 1'b0;
    reset_before <= !reset_n;
    if (!fifo_reset_n) begin
      in_packet <= 1'b0;
    end else if (written && fifo_data[65:64] == TYPE_HEADER) begin
      in_packet <= 1'b1;
    end else if (written && fifo_data[65:64] == TYPE_TRAILER) begin
      in_packet <= 1'b0;
    end
  end

  always_comb begin
    if (first) begin
      assume (!reset_n && !fifo_reset_n);
    end

`ifndef UNASSUMED
    // in link_port the FIFO's write side is in reset from the cycle after a core reset
    // begins until 4 cycles after the core logic leaves it
    if (reset_before) begin
      assume (!fifo_reset_n);
    end
`endif

    // a header opens a packet, body words and the trailer only follow it, and control words
    // come between packets; no write meets a full FIFO
    if (written && (fifo_data[65:64] == TYPE_BODY || fifo_data[65:64] == TYPE_TRAILER)) begin
      assert (in_packet);
    end
    if (written && (fifo_data[65:64] == TYPE_HEADER || fifo_data[65:64] == TYPE_CONTROL)) begin
      assert (!in_packet);
    end
    assert (!fifo_write || fifo_free != 5'd0);

    // inside a packet the reader is past the header
    if (reset_n && fifo_reset_n) begin
      assert (in_packet == (dut.reader_active && dut.reader_word != 3'd0));
    end
  end

endmodule
