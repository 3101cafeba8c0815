module clock_ctrl (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic [3:0] rx_rst_n,
  input  logic [3:0] tx_rst_n,
  input  logic       scan_en,
  input  logic [8:0] clock_enable,
  input  logic [8:0] region_parked,
  output logic [8:0] region_stop,
  output logic [8:0] region_stopped,
  output logic       cfg_clk,
  output logic       cfg_rst_n,
  output logic [8:0] region_clk
);

  // reset groups: links 0 to 3 by their own resets, then the core reset
  localparam int GROUPS = 5;

  logic [GROUPS-1:0]      group_rst_n_raw;
  logic [GROUPS-1:0]      group_rst_n;
  logic [GROUPS-1:0][4:0] hold_count;
  logic [GROUPS-1:0]      forced;
  logic [8:0]             region_forced;
  logic [8:0]             enable_q;
  logic                   divider;

  for (genvar k = 0; k < 4; k++) begin : g_link_group
    assign group_rst_n_raw[k] = core_rst_n && rx_rst_n[k] && tx_rst_n[k];
  end
  assign group_rst_n_raw[4] = core_rst_n;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    reset_sync u_reset_sync (
      .clk         (core_clk),
      .async_rst_n (group_rst_n_raw[g]),
      .sync_rst_n  (group_rst_n[g])
    );

    // gates stay open 16 cycles past the release, so that every synchronizer behind them sees it
    always_ff @(posedge core_clk) begin
      if (!group_rst_n[g]) begin
        hold_count[g] <= 5'd16;
      end else if (hold_count[g] != 5'd0) begin
        hold_count[g] <= hold_count[g] - 5'd1;
      end
    end

    assign forced[g] = !group_rst_n[g] || (hold_count[g] != 5'd0);
  end

  assign region_forced = {forced[4], {4{forced[4]}}, forced[3:0]};

  // A cleared bit asks the region to stop, and its gate closes only once the region reports itself
  // parked, so that nothing that running logic samples freezes in mid-transfer. Setting the bit opens
  // the gate and drops the request at once.
  assign region_stop = ~clock_enable & ~region_forced;

  // enable flops on the ungated branch
  always_ff @(posedge core_clk) begin
    for (int r = 0; r < 9; r++) begin
      enable_q[r] <= region_forced[r] || clock_enable[r] || !region_parked[r];
    end
  end

  assign region_stopped = ~enable_q;

  for (genvar r = 0; r < 9; r++) begin : g_region
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (enable_q[r]),
      .test_enable (scan_en),
      .gated_clk   (region_clk[r])
    );
  end

  // cfg_clk divider, stopped while the core reset is held
  always_ff @(posedge core_clk) begin
    if (!group_rst_n[4]) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  // one cell after the divider, where the generated clock is defined
  clock_gate u_cfg_gate (
    .clk         (divider),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  // cfg_clk does not run while the core reset is held, so its reset is released from here, late enough
  // for eight cfg_clk edges to see it, and only on an edge where cfg_clk falls
  always_ff @(posedge core_clk) begin
    if (!group_rst_n[4]) begin
      cfg_rst_n <= 1'b0;
    end else if (divider && (hold_count[4] == 5'd0)) begin
      cfg_rst_n <= 1'b1;
    end
  end

endmodule
