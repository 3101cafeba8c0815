source flow/common/read_stage.tcl
source flow/common/route_check.tcl

# the kit has no antenna rules, so this finds nothing on asap7; it stays for the record
check_antennas

detailed_route -output_drc $results/route_drc.rpt -verbose 1
check_antennas

# filler in every gap of the rows; decap cells are left out, since after routing they can
# break spacing to the wires
filler_placement $env(FILLERS)
check_placement -verbose
global_connect
check_supplies
check_grid
check_routes $results/drc.rpt

write_db $results/$env(DESIGN).odb
write_def $results/$env(DESIGN).def
write_verilog $results/$env(DESIGN).v

# timing on extracted wires at both corners
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
check_constrained
set env(REPORT) $results/timing.txt
source flow/common/timing_report.tcl
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/hold_$corner.txt
}
set env(CLOCK_REPORT) $results/clock_tree.txt
file delete $env(CLOCK_REPORT)
source flow/common/clock_report.tcl
report_design_area
