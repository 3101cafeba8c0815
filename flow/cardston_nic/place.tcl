source flow/common/checks.tcl
set_thread_count $env(THREADS)
foreach liberty $env(LIBERTY) { read_liberty $liberty }
read_db $env(INPUT)
read_checked_sdc $env(SDC_FUNC)
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use $env(DONT_USE)
set_dont_use $env(HOLD_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
set results $env(RESULTS)
source $env(FLOW_DIR)/constrained.tcl
check_top_constrained

# a buffer at every port, slew, load and fanout, then setup on ideal clocks, each followed by legal places
buffer_ports
estimate_parasitics -placement
repair_design {*}$env(LAYOUT_REPAIR_DESIGN_ARGS)
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
check_macros
global_connect
check_supplies

write_db $results/cardston_nic.odb
write_def $results/cardston_nic.def
write_verilog $results/cardston_nic.v

# slow corner, partitions by their timing views
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 30 -format end > $results/endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/hold_paths.txt
report_design_area
