module small_ports (core_clk, rx_clk0, tx_clk0, link0_rx_data, link0_tx_data, rx_clk1, tx_clk1, link1_rx_data, link1_tx_data, rx_clk2, tx_clk2, link2_rx_data, link2_tx_data, rx_clk3, tx_clk3, link3_rx_data, link3_tx_data, host0_in_data, host0_out_data, host1_in_data, host1_out_data, host2_in_data, host2_out_data, host3_in_data, host3_out_data, s_axi_wdata, s_axi_rdata, cfg_clk_out);
  input core_clk;
  input rx_clk0;
  input tx_clk0;
  input link0_rx_data;
  output link0_tx_data;
  input rx_clk1;
  input tx_clk1;
  input link1_rx_data;
  output link1_tx_data;
  input rx_clk2;
  input tx_clk2;
  input link2_rx_data;
  output link2_tx_data;
  input rx_clk3;
  input tx_clk3;
  input link3_rx_data;
  output link3_tx_data;
  input host0_in_data;
  output host0_out_data;
  input host1_in_data;
  output host1_out_data;
  input host2_in_data;
  output host2_out_data;
  input host3_in_data;
  output host3_out_data;
  input s_axi_wdata;
  output s_axi_rdata;
  output cfg_clk_out;
  wire high;
  wire low;
  wire divider;
  wire divider_next;
  wire cfg_clk;
  wire [5:0] forwarded;
  wire axi_data;
  wire [3:0] host_data;

  TIEHIx1_ASAP7_75t_R tie_high (.H(high));
  TIELOx1_ASAP7_75t_R tie_low (.L(low));
  DFFHQNx1_ASAP7_75t_R divider_flop (.CLK(core_clk), .D(divider_next), .QN(divider));
  INVx1_ASAP7_75t_R divider_inverter (.A(divider), .Y(divider_next));
  ICGx1_ASAP7_75t_R \u_clock.u_cfg_gate.u_icg  (.CLK(divider), .ENA(high), .SE(low), .GCLK(cfg_clk));

  // the forwarded clock leaves through six buffers behind the gate, long after the registers beside it
  BUFx2_ASAP7_75t_R forward_buffer0 (.A(cfg_clk), .Y(forwarded[0]));
  BUFx2_ASAP7_75t_R forward_buffer1 (.A(forwarded[0]), .Y(forwarded[1]));
  BUFx2_ASAP7_75t_R forward_buffer2 (.A(forwarded[1]), .Y(forwarded[2]));
  BUFx2_ASAP7_75t_R forward_buffer3 (.A(forwarded[2]), .Y(forwarded[3]));
  BUFx2_ASAP7_75t_R forward_buffer4 (.A(forwarded[3]), .Y(forwarded[4]));
  BUFx2_ASAP7_75t_R forward_buffer5 (.A(forwarded[4]), .Y(forwarded[5]));
  BUFx2_ASAP7_75t_R forward_port (.A(forwarded[5]), .Y(cfg_clk_out));
  DFFHQNx1_ASAP7_75t_R axi_in_flop (.CLK(cfg_clk), .D(s_axi_wdata), .QN(axi_data));
  DFFHQNx1_ASAP7_75t_R axi_out_flop (.CLK(cfg_clk), .D(axi_data), .QN(s_axi_rdata));

  DFFHQNx1_ASAP7_75t_R host0_in_flop (.CLK(core_clk), .D(host0_in_data), .QN(host_data[0]));
  DFFHQNx1_ASAP7_75t_R host0_out_flop (.CLK(core_clk), .D(host_data[0]), .QN(host0_out_data));
  DFFHQNx1_ASAP7_75t_R host1_in_flop (.CLK(core_clk), .D(host1_in_data), .QN(host_data[1]));
  DFFHQNx1_ASAP7_75t_R host1_out_flop (.CLK(core_clk), .D(host_data[1]), .QN(host1_out_data));
  DFFHQNx1_ASAP7_75t_R host2_in_flop (.CLK(core_clk), .D(host2_in_data), .QN(host_data[2]));
  DFFHQNx1_ASAP7_75t_R host2_out_flop (.CLK(core_clk), .D(host_data[2]), .QN(host2_out_data));
  DFFHQNx1_ASAP7_75t_R host3_in_flop (.CLK(core_clk), .D(host3_in_data), .QN(host_data[3]));
  DFFHQNx1_ASAP7_75t_R host3_out_flop (.CLK(core_clk), .D(host_data[3]), .QN(host3_out_data));

  small_link u_link0 (.core_clk(core_clk), .rx_clk(rx_clk0), .tx_clk(tx_clk0), .d(link0_rx_data), .q(link0_tx_data));
  small_link u_link1 (.core_clk(core_clk), .rx_clk(rx_clk1), .tx_clk(tx_clk1), .d(link1_rx_data), .q(link1_tx_data));
  small_link u_link2 (.core_clk(core_clk), .rx_clk(rx_clk2), .tx_clk(tx_clk2), .d(link2_rx_data), .q(link2_tx_data));
  small_link u_link3 (.core_clk(core_clk), .rx_clk(rx_clk3), .tx_clk(tx_clk3), .d(link3_rx_data), .q(link3_tx_data));
endmodule
