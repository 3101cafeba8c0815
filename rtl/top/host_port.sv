module host_port #(
  parameter int XBAR_CREDITS = 6
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        cfg_host_enable,
  input  logic        stop,
  input  logic        send_hold,
  output logic        parked,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  output logic        in_ready,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  input  logic        out_ready,
  output logic        to_xbar_valid,
  output logic [63:0] to_xbar_data,
  input  logic        to_xbar_credit,
  input  logic        from_xbar_valid,
  input  logic [63:0] from_xbar_data,
  input  logic        from_xbar_bad,
  output logic        from_xbar_credit
);

  logic rst_n;
  logic stop_q;
  logic hold_q;
  logic send_idle;
  logic receive_idle;

  reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (rst_n)
  );

  // stop request and parked report; once parked, the gate may close after any later edge, so
  // both sides keep their outputs idle for as long as the request is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_q <= 1'b0;
      parked <= 1'b0;
    end else begin
      stop_q <= stop;
      parked <= stop_q && send_idle && receive_idle;
    end
  end

  // A stop of the crossbar region holds the send side's packet starts only. The out-stream keeps
  // giving out packets, because the crossbar parks only once every packet credit is back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= send_hold;
    end
  end

  host_send #(
    .XBAR_CREDITS (XBAR_CREDITS)
  ) u_send (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (cfg_host_enable),
    .stop           (stop_q),
    .start_hold     (hold_q),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_ready       (in_ready),
    .to_xbar_valid  (to_xbar_valid),
    .to_xbar_data   (to_xbar_data),
    .to_xbar_credit (to_xbar_credit),
    .idle           (send_idle)
  );

  host_receive u_receive (
    .clk              (clk),
    .rst_n            (rst_n),
    .stop             (stop_q),
    .from_xbar_valid  (from_xbar_valid),
    .from_xbar_data   (from_xbar_data),
    .from_xbar_bad    (from_xbar_bad),
    .from_xbar_credit (from_xbar_credit),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_first        (out_first),
    .out_last         (out_last),
    .out_ready        (out_ready),
    .idle             (receive_idle)
  );

endmodule
