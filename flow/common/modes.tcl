source flow/common/checks.tcl
set_thread_count $env(THREADS)
foreach liberty $env(LIBERTY) { read_liberty $liberty }
read_db $env(PLACED)
source $env(PLATFORM_DIR)/setRC.tcl
# the mode's constraints: every name matches, every endpoint is constrained
read_checked_sdc $env(SDC)
check_constrained
estimate_parasitics -placement
source flow/common/timing_report.tcl
