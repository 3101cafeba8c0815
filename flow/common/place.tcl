source flow/common/checks.tcl
set_thread_count $env(THREADS)
foreach liberty $env(LIBERTY) { read_liberty $liberty }
read_db $env(FLOORPLAN)
set_dont_use $env(DONT_USE)
set_dont_use $env(HOLD_CELLS)
source $env(FLOW_DIR)/layers.tcl
source $env(PLATFORM_DIR)/setRC.tcl
read_checked_sdc $env(SDC_FUNC)
set results $env(RESULTS)

# first global placement, which orders the scan chains
global_placement -density 0.65 -random_seed 1
write_db $results/global.odb
write_def $results/global.def

source flow/common/scan_stitch.tcl
check_constrained

# timing-driven placement of the stitched netlist
global_placement -timing_driven -incremental -density 0.65 -random_seed 1
write_db $results/scan.odb
write_def $results/scan.def

# a buffer on every port that switches, so that the level above sees one cell behind each pin;
# clock ports get theirs from the tree
buffer_ports

# slew, load and fanout, the scan enable tree among them
estimate_parasitics -placement
repair_design {*}$env(LAYOUT_REPAIR_DESIGN_ARGS)
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies
check_grid

# slow corner timing, ideal clocks
estimate_parasitics -placement
check_constrained
set env(REPORT) $results/timing.txt
source flow/common/timing_report.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $results/endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/paths.txt
report_design_area

write_db $results/$env(DESIGN).odb
write_def $results/$env(DESIGN).def
write_verilog $results/$env(DESIGN).v
