source flow/common/checks.tcl
set_thread_count $env(THREADS)
foreach liberty $env(LIBERTY) { read_liberty $liberty }
read_db $env(RESULTS)/cardston_nic.odb
source $env(PLATFORM_DIR)/setRC.tcl
read_checked_sdc $env(SDC_SHIFT)
source $env(FLOW_DIR)/constrained.tcl
check_top_constrained

# shift mode at the slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
