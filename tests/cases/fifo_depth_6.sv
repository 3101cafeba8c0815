module fifo_depth_6;
  defparam cardston_tb.dut.u_link0.FIFO_DEPTH = 6;
  defparam cardston_tb.dut.u_link1.FIFO_DEPTH = 6;
  defparam cardston_tb.dut.u_link2.FIFO_DEPTH = 6;
  defparam cardston_tb.dut.u_link3.FIFO_DEPTH = 6;
endmodule
