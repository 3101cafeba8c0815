module divider_trunk (core_clk, rx_clk0, tx_clk0, core_rst_n, data_in, data_out);
  input core_clk;
  input rx_clk0;
  input tx_clk0;
  input core_rst_n;
  input data_in;
  output data_out;
  wire trunk_root_clock;
  wire [2:0] trunk_delay;
  wire [1:0] late_delay;
  wire divider_clock;
  wire enable;
  wire low;
  wire high;
  wire divider;
  wire divider_inverted;
  wire divider_next;
  wire cfg_clk;
  wire [8:0] region_clk;
  wire [8:0] region_data;
  wire partner_data;

  // a trunk that brings every gate output into its window, with the enable flop on a later branch
  BUFx4_ASAP7_75t_R trunk_root (.A(core_clk), .Y(trunk_root_clock));
  HB4xp67_ASAP7_75t_R trunk_delay0 (.A(trunk_root_clock), .Y(trunk_delay[0]));
  HB4xp67_ASAP7_75t_R trunk_delay1 (.A(trunk_delay[0]), .Y(trunk_delay[1]));
  BUFx4_ASAP7_75t_R trunk_delay2 (.A(trunk_delay[1]), .Y(trunk_delay[2]));
  HB4xp67_ASAP7_75t_R late_delay0 (.A(trunk_delay[2]), .Y(late_delay[0]));
  BUFx2_ASAP7_75t_R late_delay1 (.A(late_delay[0]), .Y(late_delay[1]));
  TIELOx1_ASAP7_75t_R tie_low (.L(low));
  TIEHIx1_ASAP7_75t_R tie_high (.H(high));
  DFFHQNx1_ASAP7_75t_R enable_flop (.CLK(late_delay[1]), .D(data_in), .QN(enable));
  ICGx1_ASAP7_75t_R \u_clock.g_region[0].u_gate.u_icg  (.CLK(trunk_delay[2]), .ENA(enable), .SE(low), .GCLK(region_clk[0]));
  ICGx1_ASAP7_75t_R \u_clock.g_region[1].u_gate.u_icg  (.CLK(trunk_delay[2]), .ENA(enable), .SE(low), .GCLK(region_clk[1]));
  ICGx1_ASAP7_75t_R \u_clock.g_region[2].u_gate.u_icg  (.CLK(trunk_delay[2]), .ENA(enable), .SE(low), .GCLK(region_clk[2]));
  ICGx1_ASAP7_75t_R \u_clock.g_region[3].u_gate.u_icg  (.CLK(trunk_delay[2]), .ENA(enable), .SE(low), .GCLK(region_clk[3]));
  ICGx1_ASAP7_75t_R \u_clock.g_region[4].u_gate.u_icg  (.CLK(trunk_delay[2]), .ENA(enable), .SE(low), .GCLK(region_clk[4]));
  ICGx1_ASAP7_75t_R \u_clock.g_region[5].u_gate.u_icg  (.CLK(trunk_delay[2]), .ENA(enable), .SE(low), .GCLK(region_clk[5]));
  ICGx1_ASAP7_75t_R \u_clock.g_region[6].u_gate.u_icg  (.CLK(trunk_delay[2]), .ENA(enable), .SE(low), .GCLK(region_clk[6]));
  ICGx1_ASAP7_75t_R \u_clock.g_region[7].u_gate.u_icg  (.CLK(trunk_delay[2]), .ENA(enable), .SE(low), .GCLK(region_clk[7]));
  ICGx1_ASAP7_75t_R \u_clock.g_region[8].u_gate.u_icg  (.CLK(trunk_delay[2]), .ENA(enable), .SE(low), .GCLK(region_clk[8]));

  DFFHQNx1_ASAP7_75t_R region_flop1 (.CLK(region_clk[1]), .D(data_in), .QN(region_data[1]));
  DFFHQNx1_ASAP7_75t_R region_flop2 (.CLK(region_clk[2]), .D(data_in), .QN(region_data[2]));
  DFFHQNx1_ASAP7_75t_R region_flop3 (.CLK(region_clk[3]), .D(data_in), .QN(region_data[3]));
  DFFHQNx1_ASAP7_75t_R region_flop4 (.CLK(region_clk[4]), .D(data_in), .QN(region_data[4]));
  DFFHQNx1_ASAP7_75t_R region_flop5 (.CLK(region_clk[5]), .D(data_in), .QN(region_data[5]));
  DFFHQNx1_ASAP7_75t_R region_flop6 (.CLK(region_clk[6]), .D(data_in), .QN(region_data[6]));
  DFFHQNx1_ASAP7_75t_R region_flop7 (.CLK(region_clk[7]), .D(data_in), .QN(region_data[7]));
  DFFHQNx1_ASAP7_75t_R region_flop8 (.CLK(region_clk[8]), .D(data_in), .QN(region_data[8]));
  small_link u_link0 (.core_clk(region_clk[0]), .rx_clk(rx_clk0), .tx_clk(tx_clk0), .d(data_in), .q(data_out));

  // the divider on a buffer of its own at the trunk's root, far ahead of the gated flops
  BUFx4_ASAP7_75t_R trunk_divider (.A(trunk_root_clock), .Y(divider_clock));
  DFFHQNx1_ASAP7_75t_R divider_flop (.CLK(divider_clock), .D(divider_next), .QN(divider));
  AND2x2_ASAP7_75t_R divider_reset (.A(divider), .B(core_rst_n), .Y(divider_next));
  INVx2_ASAP7_75t_R divider_inverter (.A(divider), .Y(divider_inverted));
  ICGx1_ASAP7_75t_R \u_clock.u_cfg_gate.u_icg  (.CLK(divider_inverted), .ENA(high), .SE(low), .GCLK(cfg_clk));

  // a register of each clock on either end of a path between them
  DFFHQNx1_ASAP7_75t_R cfg_flop (.CLK(cfg_clk), .D(region_data[8]), .QN(region_data[0]));
  DFFHQNx1_ASAP7_75t_R partner_flop (.CLK(region_clk[8]), .D(region_data[0]), .QN(partner_data));
endmodule
