module small_chain (clk, rst_n, scan_en, d, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input d;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire first_q;
  wire second_q;
  wire third_q;

  // stitched first, third, second, fourth, against the order in small_chain.chains
  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(first_q));
  SDFHx1_ASAP7_75t_R third (.CLK(clk), .D(d), .SE(scan_en), .SI(first_q), .QN(third_q));
  SDFHx1_ASAP7_75t_R second (.CLK(clk), .D(d), .SE(scan_en), .SI(third_q), .QN(second_q));
  SDFHx1_ASAP7_75t_R fourth (.CLK(clk), .D(d), .SE(scan_en), .SI(second_q), .QN(scan_out[0]));
endmodule
