module link_state (
  input  logic clk,
  input  logic reset_n,
  input  logic link_reset,
  input  logic [15:0] replay_timeout,
  input  logic init_valid,
  input  logic init_seen,
  input  logic partner_active,
  input  logic init_sent,
  output logic link_up,
  output logic send_seen,
  output logic init_due,
  output logic clear,
  output logic up_entry,
  output logic quiet
);

  localparam logic [1:0] STATE_DOWN_SEND = 2'd0;
  localparam logic [1:0] STATE_SEEN_SEND = 2'd1;
  localparam logic [1:0] STATE_UP        = 2'd2;

  logic [1:0] state;
  logic       reset_seen;
  logic       seen_sent;
  logic       init_pending;
  logic       reply_pending;
  logic       partner_up;
  logic [5:0] init_timer;
  logic [15:0] quiet_timer;

  logic partner_reset;
  logic to_seen;
  logic to_up;

  assign partner_reset = state == STATE_UP && init_valid && !init_seen;
  assign to_seen = !link_reset && ((state == STATE_DOWN_SEND && init_valid) || partner_reset);
  assign to_up = !link_reset && state == STATE_SEEN_SEND && init_valid && init_seen && seen_sent;

  // clearing on the first cycle of any reset of the link and when the partner restarts
  assign clear = (link_reset && !reset_seen) || partner_reset;

  // received words are dropped in reset and for replay_timeout cycles after it, so that
  // words of the old session still on the link never reach the new one
  assign quiet = link_reset || quiet_timer != 16'd0;

  assign link_up = state == STATE_UP;
  assign send_seen = state != STATE_DOWN_SEND;
  // nothing is sent while the link is held in reset: INIT stays pending and leaves once, on the
  // first cycle after it
  assign init_due = !link_reset && ((state == STATE_UP) ? reply_pending : init_pending);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_DOWN_SEND;
      reset_seen <= 1'b1;
      seen_sent <= 1'b0;
      init_pending <= 1'b1;
      reply_pending <= 1'b0;
      partner_up <= 1'b0;
      init_timer <= 6'd0;
      up_entry <= 1'b0;
      quiet_timer <= 16'd0;
    end else begin
      reset_seen <= link_reset;
      up_entry <= to_up;

      // quiet time
      if (link_reset) begin
        quiet_timer <= replay_timeout;
      end else if (quiet_timer != 16'd0) begin
        quiet_timer <= quiet_timer - 16'd1;
      end

      // state
      if (link_reset) begin
        state <= STATE_DOWN_SEND;
      end else if (to_seen) begin
        state <= STATE_SEEN_SEND;
      end else if (to_up) begin
        state <= STATE_UP;
      end

      // at least one INIT with seen 1 before going up
      if (to_seen || link_reset) begin
        seen_sent <= 1'b0;
      end else if (init_sent && state == STATE_SEEN_SEND) begin
        seen_sent <= 1'b1;
      end

      // INIT at once on entry to a sending state, then every 64 cycles
      if (link_reset || to_seen) begin
        init_pending <= 1'b1;
        init_timer <= 6'd0;
      end else if (state == STATE_UP || to_up) begin
        init_pending <= 1'b0;
        init_timer <= 6'd0;
      end else if (init_sent) begin
        init_pending <= 1'b0;
        init_timer <= 6'd0;
      end else begin
        init_timer <= init_timer + 6'd1;
        if (init_timer == 6'd63) begin
          init_pending <= 1'b1;
        end
      end

      // in UP an INIT with seen 1 gets one reply, until the partner is known to be up;
      // replying to every one would keep two ends that are both up answering each other
      if (state != STATE_UP || partner_reset || link_reset) begin
        partner_up <= 1'b0;
      end else if (partner_active) begin
        partner_up <= 1'b1;
      end

      if (state != STATE_UP || partner_reset || link_reset) begin
        reply_pending <= 1'b0;
      end else if (init_valid && init_seen && !partner_up) begin
        reply_pending <= 1'b1;
      end else if (init_sent) begin
        reply_pending <= 1'b0;
      end
    end
  end

endmodule
