source flow/common/checks.tcl
set_thread_count $env(THREADS)
foreach liberty $env(LIBERTY) { read_liberty $liberty }
read_db $env(INPUT)
source [file dirname $env(RESULTS)]/floorplan/plan.tcl

# partitions and memories at the places of the plan, fixed
foreach place $macro_places {
    lassign $place name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
check_macros

write_db $env(RESULTS)/cardston_nic.odb
write_def $env(RESULTS)/cardston_nic.def
