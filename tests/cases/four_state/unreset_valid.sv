module unreset_valid (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic host0_in_valid,
  output logic host0_in_ready,
  output logic host0_out_valid
);

  // the ready flop is reset, the valid flop is not, so its output stays unknown while idle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      host0_in_ready <= 1'b0;
    end else begin
      host0_in_ready <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (host0_in_valid) begin
      host0_out_valid <= 1'b1;
    end
  end

endmodule
