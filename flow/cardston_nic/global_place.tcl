source flow/common/checks.tcl
set_thread_count $env(THREADS)
foreach liberty $env(LIBERTY) { read_liberty $liberty }
read_db $env(INPUT)
read_checked_sdc $env(SDC_FUNC)
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use $env(DONT_USE)
set_dont_use $env(HOLD_CELLS)

# signals on M2 to M7; M8 and M9 carry the grid alone
set_routing_layers -signal M2-M7 -clock M4-M7

# clock control in its fence at the inner corner of the notch
source [file dirname $env(RESULTS)]/floorplan/plan.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block clock_control]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $corner_box { expr {round($value * $micron)} }]
set group [odb::dbGroup_create $region clock_control]
foreach inst [$block getInsts] {
    if {[string match u_clock.* [$inst getName]]} {
        $group addInst $inst
    }
}

# a first placement orders the scan chains, then the stitched netlist is placed for timing
global_placement -density $env(DENSITY) -random_seed 1
source $env(FLOW_DIR)/scan_stitch.tcl
source $env(FLOW_DIR)/constrained.tcl
check_top_constrained
global_placement -timing_driven -routability_driven -incremental -density $env(DENSITY) -random_seed 1

write_db $env(RESULTS)/cardston_nic.odb
write_def $env(RESULTS)/cardston_nic.def
