# repairs see the shift mode as well: scan_en is left free, so that the chains, which cross every
# regional gate, get hold repair
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design {*}$env(LAYOUT_REPAIR_DESIGN_ARGS)
# setup repair at placement buffers for ideal clocks, and those buffers stay unless a later setup repair
# runs; with the tree in, slack beyond the margin goes back for area and power first
repair_timing -recover_power 100 -setup_margin $env(SETUP_MARGIN)
# the twelve srams need about 50 ps of hold at every input, which takes more buffers than the default cap
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
unset_dont_use $env(HOLD_CELLS)
repair_timing -hold -setup_margin $env(SETUP_MARGIN) -hold_margin $env(HOLD_MARGIN) -max_buffer_percent 40 \
  {*}$env(LAYOUT_REPAIR_HOLD_ARGS)
set_dont_use $env(HOLD_CELLS)
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

# functional timing at both corners, and the clock trees
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
source $env(FLOW_DIR)/constrained.tcl
check_top_constrained
source $env(FLOW_DIR)/timing_report.tcl
top_timing_report $results/timing.txt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/hold_$corner.txt
}
top_clock_report $results/clock_tree.txt
report_design_area
