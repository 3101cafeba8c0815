# a saved stage behind the clock tree, with both corners and the functional constraints
source flow/common/corners.tcl
read_db $env(INPUT)
set_dont_use $env(DONT_USE)
set_dont_use $env(HOLD_CELLS)
source $env(FLOW_DIR)/layers.tcl
source $env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_checked_sdc $env(SDC_FUNC)
set results $env(RESULTS)
