set shift_period 5000.0

# core clock
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 150.0 [get_clocks core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks core_clk]

# the divided clock is defined on the clock gate behind the divider register, because the tree builder
# stops on a generated clock at a register output
set cfg_clock_pin [get_pins u_clock.u_cfg_gate.u_icg/GCLK]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 $cfg_clock_pin
set_clock_uncertainty -setup 300.0 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10.0 [get_clocks cfg_clk]

# forwarded configuration clock
create_generated_clock -name cfg_clk_out -source $cfg_clock_pin -divide_by 1 [get_ports cfg_clk_out]
set_clock_uncertainty -setup 300.0 [get_clocks cfg_clk_out]
set_clock_uncertainty -hold 10.0 [get_clocks cfg_clk_out]

# link clocks
foreach link {0 1 2 3} {
    create_clock -name rx_clk$link -period $shift_period [get_ports rx_clk$link]
    create_clock -name tx_clk$link -period $shift_period [get_ports tx_clk$link]
    set_clock_uncertainty -setup 150.0 [get_clocks "rx_clk$link tx_clk$link"]
    set_clock_uncertainty -hold 10.0 [get_clocks "rx_clk$link tx_clk$link"]
}

# chains shift and every clock gate passes its clock
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have one typical view only, so they take a 10% derate in place of 5%
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# link receive and transmit
foreach link {0 1 2 3} {
    set receive [get_ports "link${link}_rx_data* link${link}_rx_type*"]
    set outside [at_mean_arrival rx_clk$link]
    set_input_delay {*}$outside -max 575.0 $receive
    set_input_delay {*}$outside -min 60.0 $receive

    set transmit [get_ports "link${link}_tx_data* link${link}_tx_type*"]
    set outside [at_mean_arrival tx_clk$link]
    set_output_delay {*}$outside -max 510.0 $transmit
    set_output_delay {*}$outside -min -40.0 $transmit
}

# host streams
set outside [at_mean_arrival core_clk]
set host_inputs [get_ports "host*_in_data* host*_in_valid host*_in_first host*_in_last host*_out_ready"]
set_input_delay {*}$outside -max 355.0 $host_inputs
set_input_delay {*}$outside -min 0.0 $host_inputs
set host_outputs [get_ports "host*_out_data* host*_out_valid host*_out_first host*_out_last host*_in_ready"]
set_output_delay {*}$outside -max 355.0 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# configuration bus
set outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports "s_axi_*" -filter "direction == input"]
set_input_delay {*}$outside -max 890.0 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set axi_outputs [get_ports "s_axi_*" -filter "direction == output"]
set_output_delay {*}$outside -max 890.0 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# scan ports
# chains in order: per link rx, tx and two core chains, then the top's four core chains and its
# cfg_clk chain; each port gets a fifth of its clock's period in both modes
set chains {}
foreach link {0 1 2 3} {
    lappend chains rx_clk$link $shift_period tx_clk$link $shift_period core_clk $shift_period core_clk $shift_period
}
lappend chains core_clk $shift_period core_clk $shift_period core_clk $shift_period core_clk $shift_period cfg_clk [expr {2 * $shift_period}]
set chain 0
foreach {clock period} $chains {
    set share [expr {0.2 * $period}]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $share [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $share [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
    incr chain
}

# resets
# the raw resets are asynchronous and only reach reset synchronizers, so they are bounded to one shift
# period without clock latency and have no hold check
set resets [get_ports "core_rst_n rx_rst_n* tx_rst_n*"]
set_max_delay -ignore_clock_latency -from $resets $shift_period
set_false_path -hold -from $resets

# link enables
# the link enables leave core_clk registers at the top and, inside each partition, also hold the
# rx_clk and tx_clk sides of its FIFOs in reset through their reset synchronizers, so that crossing
# is bounded to one shift period without clock latency and has no hold check
set link_enables [get_cells link_enable_core*]
set link_clocks [get_clocks "rx_clk* tx_clk*"]
set_max_delay -ignore_clock_latency -from $link_enables -to $link_clocks $shift_period
set_false_path -hold -from $link_enables -to $link_clocks
