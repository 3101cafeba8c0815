source flow/common/read_stage.tcl

global_route -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
set env(REPORT) $results/timing_before_repair.txt
source flow/common/timing_report.tcl

# repair on the global routes
source $env(FLOW_DIR)/repair_modes.tcl
global_route -start_incremental
repair_design {*}$env(LAYOUT_REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
unset_dont_use $env(HOLD_CELLS)
repair_timing -hold -setup_margin $env(SETUP_MARGIN) -hold_margin $env(HOLD_MARGIN) \
  {*}$env(LAYOUT_REPAIR_HOLD_ARGS)
set_dont_use $env(HOLD_CELLS)
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt
check_placement -verbose
global_connect
check_supplies
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -global_routing
check_constrained
set env(REPORT) $results/timing.txt
source flow/common/timing_report.tcl
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/hold_$corner.txt
}
report_design_area

write_db $results/$env(DESIGN).odb
write_def $results/$env(DESIGN).def
