module divider_top (core_clk, core_rst_n, data_in, data_out, cfg_data_out);
  input core_clk;
  input core_rst_n;
  input data_in;
  output data_out;
  output cfg_data_out;
  wire trunk_root_clock;
  wire divider_clock;
  wire region_clk;
  wire low;
  wire high;
  wire divider;
  wire divider_next;
  wire divider_inverted;
  wire cfg_clk;
  wire launched;
  wire crossed;
  wire toward_cfg;
  wire from_cfg;
  wire returned;

  BUFx4_ASAP7_75t_R trunk_root (.A(core_clk), .Y(trunk_root_clock));
  BUFx4_ASAP7_75t_R trunk_divider (.A(trunk_root_clock), .Y(divider_clock));
  TIELOx1_ASAP7_75t_R tie_low (.L(low));
  TIEHIx1_ASAP7_75t_R tie_high (.H(high));
  ICGx1_ASAP7_75t_R \u_clock.g_region[8].u_gate.u_icg  (.CLK(trunk_root_clock), .ENA(high), .SE(low), .GCLK(region_clk));

  // a path through the partition, a path each way between core_clk and cfg_clk, and an output on cfg_clk
  DFFHQNx1_ASAP7_75t_R launch (.CLK(region_clk), .D(data_in), .QN(launched));
  small_part u_part (.clk(region_clk), .d(launched), .q(crossed));
  HB4xp67_ASAP7_75t_R hold_delay (.A(crossed), .Y(toward_cfg));
  DFFHQNx1_ASAP7_75t_R cfg_flop (.CLK(cfg_clk), .D(toward_cfg), .QN(from_cfg));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(region_clk), .D(from_cfg), .QN(returned));
  DFFHQNx1_ASAP7_75t_R output_flop (.CLK(region_clk), .D(returned), .QN(data_out));
  BUFx2_ASAP7_75t_R cfg_output (.A(from_cfg), .Y(cfg_data_out));

  // the cfg_clk divider on the trunk's root, and the gate where cfg_clk is defined
  DFFHQNx1_ASAP7_75t_R divider_flop (.CLK(divider_clock), .D(divider_next), .QN(divider));
  AND2x2_ASAP7_75t_R divider_reset (.A(divider), .B(core_rst_n), .Y(divider_next));
  INVx2_ASAP7_75t_R divider_inverter (.A(divider), .Y(divider_inverted));
  ICGx1_ASAP7_75t_R \u_clock.u_cfg_gate.u_icg  (.CLK(divider_inverted), .ENA(high), .SE(low), .GCLK(cfg_clk));
endmodule
