module small (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire held;
 wire stored;

 BUFx2_ASAP7_75t_R u_in (.A(a),
    .Y(held));
 DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk),
    .D(held),
    .QN(stored));
 BUFx2_ASAP7_75t_R u_out (.A(stored),
    .Y(y));
endmodule
