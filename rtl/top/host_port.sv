module host_port #(
  parameter int XBAR_CREDITS = 6,
  parameter int HOLD_BOUND = 32
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        cfg_host_enable,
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
  output logic        from_xbar_credit,
  input  logic [7:0]  xbar_busy
);

  logic rst_n;

  reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (rst_n)
  );

  host_send #(
    .XBAR_CREDITS (XBAR_CREDITS),
    .HOLD_BOUND   (HOLD_BOUND)
  ) u_send (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (cfg_host_enable),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_ready       (in_ready),
    .to_xbar_valid  (to_xbar_valid),
    .to_xbar_data   (to_xbar_data),
    .to_xbar_credit (to_xbar_credit),
    .xbar_busy      (xbar_busy)
  );

  host_receive u_receive (
    .clk              (clk),
    .rst_n            (rst_n),
    .from_xbar_valid  (from_xbar_valid),
    .from_xbar_data   (from_xbar_data),
    .from_xbar_bad    (from_xbar_bad),
    .from_xbar_credit (from_xbar_credit),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_first        (out_first),
    .out_last         (out_last),
    .out_ready        (out_ready)
  );

endmodule
