# a clock far faster than the path through the partition, so setup must fail
create_clock -name clk -period 40.0 [get_ports clk]
set_input_delay -clock clk 0.0 [get_ports data_in]
set_output_delay -clock clk 0.0 [get_ports data_out]
