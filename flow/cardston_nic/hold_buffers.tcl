source flow/common/read_stage.tcl
source flow/cardston_nic/hold_classes.tcl
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# a hold buffer counts for the class of the worst hold path through it at the fast corner
set out [open $results/buffers_$env(STAGE).tsv w]
puts $out [join {buffer cell class endpoint slack startpoint skew} \t]
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
  set end [lindex [find_timing_paths -through $output -path_delay min -scenes fast -group_path_count 1] 0]
  if {$end eq ""} {
    set row [list untimed - - - -]
  } else {
    set row [list [hold_class $end] [get_full_name [$end pin]] [format %.1f [sta::time_sta_ui [$end slack]]] \
      [get_full_name [$end startpoint]] [format %.1f [sta::time_sta_ui [$end clk_skew]]]]
  }
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] {*}$row] \t]
  dict incr counts [lindex $row 0]
}
close $out

set out [open $results/buffers_$env(STAGE).txt w]
foreach class {sram partition si port other untimed} {
  puts $out [format "%-10s %8d" $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]]
}
puts $out [format "%-10s %8d" all [tcl::mathop::+ 0 {*}[dict values $counts]]]
close $out
