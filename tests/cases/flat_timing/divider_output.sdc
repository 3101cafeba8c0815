# cfg_clk on the divider's output in place of the gate behind it, so its registers run on the
# inverted clock while the output is still timed to cfg_clk, and setup must fail
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_pins divider_flop/QN]
set_input_delay -clock core_clk 100.0 [get_ports {data_in core_rst_n}]
set_output_delay -clock core_clk 100.0 [get_ports data_out]
set_output_delay -clock cfg_clk 890.0 [get_ports cfg_data_out]
