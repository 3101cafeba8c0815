create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_clock.u_cfg_gate.u_icg/GCLK]
create_generated_clock -name cfg_clk_out -source [get_pins u_clock.u_cfg_gate.u_icg/GCLK] -divide_by 1 [get_ports cfg_clk_out]
foreach link {0 1 2 3} {
  create_clock -name rx_clk$link -period 1280.0 [get_ports rx_clk$link]
  create_clock -name tx_clk$link -period 1280.0 [get_ports tx_clk$link]
}
