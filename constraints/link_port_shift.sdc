# clocks
# scan shift at 200 MHz on every clock pin
set core_period 5000.0
set link_period 5000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $link_period [get_ports rx_clk]
create_clock -name tx_clk -period $link_period [get_ports tx_clk]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 10.0 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: the scan multiplexers pass the chains
set_case_analysis 1 [get_ports scan_en]

# the kit's srams have a typical view only, so they take 10% on each side
set srams [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set rx [at_mean_arrival rx_clk]
set tx [at_mean_arrival tx_clk]

# every port 60% of the shift period outside; the link budgets hold in the functional mode
set shift_budget [expr {0.6 * $core_period}]
set rx_inputs [get_ports {rx_data[*] rx_type[*] scan_in[0]}]
set tx_outputs [get_ports {tx_data[*] tx_type[*] scan_out[1]}]
set rx_outputs [get_ports {scan_out[0]}]
set tx_inputs [get_ports {scan_in[1]}]
set core_inputs [get_ports {from_xbar_valid from_xbar_data[*] from_xbar_bad to_xbar_credit cfg_* scan_in[2] scan_in[3]}]
set core_outputs [get_ports {to_xbar_valid to_xbar_data[*] to_xbar_bad from_xbar_credit stat_* scan_out[2] scan_out[3]}]
set_input_delay {*}$rx -max $shift_budget $rx_inputs
set_input_delay {*}$rx -min 0.0 $rx_inputs
set_output_delay {*}$rx -max $shift_budget $rx_outputs
set_output_delay {*}$rx -min 0.0 $rx_outputs
set_input_delay {*}$tx -max $shift_budget $tx_inputs
set_input_delay {*}$tx -min 0.0 $tx_inputs
set_output_delay {*}$tx -max $shift_budget $tx_outputs
set_output_delay {*}$tx -min 0.0 $tx_outputs
set_input_delay {*}$core -max $shift_budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $shift_budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# resets
set reset_ports [get_ports {core_rst_n rx_rst_n tx_rst_n}]
set reset_synchronizers [get_cells {*reset_sync.stage1* *reset_sync.stage2*}]
set fast_period [expr {min($core_period, $link_period)}]

# raw resets assert asynchronously and reach only the reset synchronizers, so their wires are bounded, not timed to a clock
set_max_delay $fast_period -ignore_clock_latency -from $reset_ports -to $reset_synchronizers
# no hold check on an asynchronous assertion
set_false_path -hold -from $reset_ports -to $reset_synchronizers

# the link enable holds both fifos of the link in reset through the link side synchronizers
set link_side_synchronizers [get_cells {u_rx_fifo_write_reset_sync.stage* u_tx_fifo_read_reset_sync.stage*}]
# the enable is a core_clk register at the top and resets link side logic asynchronously, so only its wire is bounded
set_max_delay $fast_period -ignore_clock_latency -from [get_ports cfg_link_enable] -to $link_side_synchronizers
# no hold check on an asynchronous assertion
set_false_path -hold -from [get_ports cfg_link_enable] -to $link_side_synchronizers

# receive fifo, rx_clk to core_clk
set rx_write_pointer_sync [get_cells u_rx_fifo.u_write_pointer_sync.stage1*]
set rx_read_pointer_sync [get_cells u_rx_fifo.u_read_pointer_sync.stage1*]
set rx_storage [get_cells u_rx_fifo.memory*]

# gray coded write pointer into its two stage synchronizer, which changes one bit a step
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks rx_clk] -to $rx_write_pointer_sync
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks rx_clk] -to $rx_write_pointer_sync
# gray coded read pointer back into the write side synchronizer
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks core_clk] -to $rx_read_pointer_sync
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to $rx_read_pointer_sync
# a stored word is read only after its write pointer has passed the synchronizer, so it is stable for two core_clk cycles
set_max_delay $fast_period -ignore_clock_latency -from $rx_storage -to [get_clocks core_clk]
# no hold check on words that are stable when read
set_false_path -hold -from $rx_storage -to [get_clocks core_clk]

# transmit fifo, core_clk to tx_clk
set tx_write_pointer_sync [get_cells u_tx_fifo.u_write_pointer_sync.stage1*]
set tx_read_pointer_sync [get_cells u_tx_fifo.u_read_pointer_sync.stage1*]
set tx_storage [get_cells u_tx_fifo.memory*]

# gray coded write pointer into its two stage synchronizer, which changes one bit a step
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks core_clk] -to $tx_write_pointer_sync
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to $tx_write_pointer_sync
# gray coded read pointer back into the write side synchronizer
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks tx_clk] -to $tx_read_pointer_sync
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks tx_clk] -to $tx_read_pointer_sync
# a stored word is read only after its write pointer has passed the synchronizer, so it is stable for two tx_clk cycles
set_max_delay $fast_period -ignore_clock_latency -from $tx_storage -to [get_clocks tx_clk]
# no hold check on words that are stable when read
set_false_path -hold -from $tx_storage -to [get_clocks tx_clk]
