source flow/common/read_stage.tcl
source flow/common/route_check.tcl
source $env(FLOW_DIR)/timing_report.tcl

# signals up to M7; over the partitions the top has M6 and M7 only, since their views block M1 to M5
source $::env(LAYOUT_ROUTER_OPTIONS)
detailed_route -output_drc $results/route_drc.rpt -verbose 1 -top_routing_layer M7 {*}$::route_options
check_antennas

# filler in every gap of the rows; decap cells are left out, since after routing they can break
# spacing to the wires
filler_placement $env(FILLERS)
check_placement -verbose
global_connect
check_supplies
check_routes $results/drc.rpt

write_db $results/cardston_nic.odb
write_def $results/cardston_nic.def
write_verilog $results/cardston_nic.v

# timing on extracted wires at both corners
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
source $env(FLOW_DIR)/constrained.tcl
check_top_constrained
top_timing_report $results/timing.txt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/hold_$corner.txt
}
top_clock_report $results/clock_tree.txt
report_design_area
