module small_trunk (core_clk, rx_clk0, tx_clk0, data_in, data_out);
  input core_clk;
  input rx_clk0;
  input tx_clk0;
  input data_in;
  output data_out;
  wire trunk;
  wire enable;
  wire low;
  wire divider;
  wire divider_next;
  wire cfg_clk;
  wire [8:0] region_clk;
  wire [8:0] region_data;
  wire partner_data;

  // a trunk of one buffer, so every gate output arrives far earlier than the target
  BUFx2_ASAP7_75t_R trunk_buffer (.A(core_clk), .Y(trunk));
  TIELOx1_ASAP7_75t_R tie (.L(low));
  DFFHQNx1_ASAP7_75t_R enable_flop (.CLK(core_clk), .D(data_in), .QN(enable));
  ICGx1_ASAP7_75t_R \u_clock.g_region[0].u_gate.u_icg  (.CLK(trunk), .ENA(enable), .SE(low), .GCLK(region_clk[0]));
  ICGx1_ASAP7_75t_R \u_clock.g_region[1].u_gate.u_icg  (.CLK(trunk), .ENA(enable), .SE(low), .GCLK(region_clk[1]));
  ICGx1_ASAP7_75t_R \u_clock.g_region[2].u_gate.u_icg  (.CLK(trunk), .ENA(enable), .SE(low), .GCLK(region_clk[2]));
  ICGx1_ASAP7_75t_R \u_clock.g_region[3].u_gate.u_icg  (.CLK(trunk), .ENA(enable), .SE(low), .GCLK(region_clk[3]));
  ICGx1_ASAP7_75t_R \u_clock.g_region[4].u_gate.u_icg  (.CLK(trunk), .ENA(enable), .SE(low), .GCLK(region_clk[4]));
  ICGx1_ASAP7_75t_R \u_clock.g_region[5].u_gate.u_icg  (.CLK(trunk), .ENA(enable), .SE(low), .GCLK(region_clk[5]));
  ICGx1_ASAP7_75t_R \u_clock.g_region[6].u_gate.u_icg  (.CLK(trunk), .ENA(enable), .SE(low), .GCLK(region_clk[6]));
  ICGx1_ASAP7_75t_R \u_clock.g_region[7].u_gate.u_icg  (.CLK(trunk), .ENA(enable), .SE(low), .GCLK(region_clk[7]));
  ICGx1_ASAP7_75t_R \u_clock.g_region[8].u_gate.u_icg  (.CLK(trunk), .ENA(enable), .SE(low), .GCLK(region_clk[8]));
  DFFHQNx1_ASAP7_75t_R region_flop1 (.CLK(region_clk[1]), .D(data_in), .QN(region_data[1]));
  DFFHQNx1_ASAP7_75t_R region_flop2 (.CLK(region_clk[2]), .D(data_in), .QN(region_data[2]));
  DFFHQNx1_ASAP7_75t_R region_flop3 (.CLK(region_clk[3]), .D(data_in), .QN(region_data[3]));
  DFFHQNx1_ASAP7_75t_R region_flop4 (.CLK(region_clk[4]), .D(data_in), .QN(region_data[4]));
  DFFHQNx1_ASAP7_75t_R region_flop5 (.CLK(region_clk[5]), .D(data_in), .QN(region_data[5]));
  DFFHQNx1_ASAP7_75t_R region_flop6 (.CLK(region_clk[6]), .D(data_in), .QN(region_data[6]));
  DFFHQNx1_ASAP7_75t_R region_flop7 (.CLK(region_clk[7]), .D(data_in), .QN(region_data[7]));
  DFFHQNx1_ASAP7_75t_R region_flop8 (.CLK(region_clk[8]), .D(data_in), .QN(region_data[8]));
  small_link u_link0 (.core_clk(region_clk[0]), .rx_clk(rx_clk0), .tx_clk(tx_clk0), .d(data_in), .q(data_out));
  DFFHQNx1_ASAP7_75t_R divider_flop (.CLK(core_clk), .D(divider_next), .QN(divider));
  INVx1_ASAP7_75t_R divider_inverter (.A(divider), .Y(divider_next));
  ICGx1_ASAP7_75t_R \u_clock.u_cfg_gate.u_icg  (.CLK(divider), .ENA(data_in), .SE(low), .GCLK(cfg_clk));
  // a register of each clock on either end of a path between them
  DFFHQNx1_ASAP7_75t_R cfg_flop (.CLK(cfg_clk), .D(region_data[8]), .QN(region_data[0]));
  DFFHQNx1_ASAP7_75t_R partner_flop (.CLK(region_clk[8]), .D(region_data[0]), .QN(partner_data));
endmodule
