module small_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire stored;
  wire first;
  wire second;

  DFFHQNx1_ASAP7_75t_R hold_stage (.CLK(clk), .D(d), .QN(stored));
  INVx1_ASAP7_75t_R first_inverter (.A(stored), .Y(first));
  INVx1_ASAP7_75t_R second_inverter (.A(first), .Y(second));
  BUFx2_ASAP7_75t_R output_buffer (.A(second), .Y(q));
endmodule
