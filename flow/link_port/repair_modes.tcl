# repairs see the shift mode as well: scan_en is left free, so that the chains get hold repair,
# and the link inputs may change from 0 ps, as the shift mode allows, not from 60 ps
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival rx_clk] -min 0.0 [get_ports {rx_data[*] rx_type[*]}]
