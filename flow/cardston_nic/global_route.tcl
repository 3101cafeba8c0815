source flow/common/read_stage.tcl
source $env(FLOW_DIR)/timing_report.tcl
source $env(FLOW_DIR)/trunk_delay.tcl
rule_trunk

global_route -congestion_report_file $results/congestion.rpt -verbose

# the trunk again on the global routes, which the placement's estimate of its wires on M6 and M7
# missed by up to 30 ps
set trunk_estimate -global_routing
balance_trunk [lindex $env(LIBERTY) end]
estimate_parasitics -global_routing
top_timing_report $results/timing_before_repair.txt

# repair on the global routes, in both modes as after the tree
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design {*}$env(LAYOUT_REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
unset_dont_use $env(HOLD_CELLS)
repair_timing -hold -setup_margin $env(SETUP_MARGIN) -hold_margin $env(HOLD_MARGIN) -max_buffer_percent 40 \
  {*}$env(LAYOUT_REPAIR_HOLD_ARGS)
set_dont_use $env(HOLD_CELLS)
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt
check_placement -verbose
global_connect
check_supplies
set_case_analysis 0 [get_ports scan_en]

# the kit has no antenna rules, so this finds nothing on asap7; it stays for the record
repair_antennas
check_antennas

estimate_parasitics -global_routing
source $env(FLOW_DIR)/constrained.tcl
check_top_constrained
top_timing_report $results/timing.txt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/hold_$corner.txt
}
top_clock_report $results/clock_tree.txt
foreach region {0 1 2 3 4 5 6 7 8} {
  set pin "u_clock.g_region\[$region\].u_gate.u_icg/GCLK"
  with_output_to_variable text { report_arrival -scene slow -digits 1 [get_pins $pin] }
  puts "trunk: gate $region $text"
}
report_design_area

write_db $results/cardston_nic.odb
write_def $results/cardston_nic.def
