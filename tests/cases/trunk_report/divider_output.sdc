# cfg_clk on the divider's output in place of the gate behind it, which leaves the divider among
# core_clk's sinks and puts cfg_clk's rising edge a core_clk period late behind the inverter
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_pins divider_flop/QN]
create_clock -name rx_clk0 -period 1280.0 [get_ports rx_clk0]
create_clock -name tx_clk0 -period 1280.0 [get_ports tx_clk0]
set_input_delay -clock core_clk 100.0 [get_ports {data_in core_rst_n}]
set_output_delay -clock tx_clk0 100.0 [get_ports data_out]
