module small_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire launched;
  wire crossed;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(data_in), .QN(launched));
  small_part u_part (.clk(clk), .d(launched), .q(crossed));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(crossed), .QN(data_out));
endmodule
