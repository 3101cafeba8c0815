module small_link (core_clk, rx_clk, tx_clk, d, q);
  input core_clk;
  input rx_clk;
  input tx_clk;
  input d;
  output q;
  wire core_q;
  wire rx_q;

  DFFHQNx1_ASAP7_75t_R core_flop (.CLK(core_clk), .D(d), .QN(core_q));
  DFFHQNx1_ASAP7_75t_R rx_flop (.CLK(rx_clk), .D(d), .QN(rx_q));
  DFFHQNx1_ASAP7_75t_R tx_flop (.CLK(tx_clk), .D(d), .QN(q));
endmodule
