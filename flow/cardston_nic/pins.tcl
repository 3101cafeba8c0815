set_thread_count $env(THREADS)
foreach liberty $env(LIBERTY) { read_liberty $liberty }
read_db $env(INPUT)
source [file dirname $env(RESULTS)]/floorplan/plan.tcl

# every port at the place that the plan gives, on the layer across its edge
foreach place $pin_places {
    lassign $place port layer x y width height
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

write_db $env(RESULTS)/cardston_nic.odb
write_def $env(RESULTS)/cardston_nic.def
