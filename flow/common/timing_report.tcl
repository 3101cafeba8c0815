# worst setup slack, total negative setup slack and worst hold slack; 1e30 where nothing is timed
proc slack_summary {endpoints} {
  set wns 1e30
  set tns 0.0
  set hold 1e30
  foreach endpoint $endpoints {
    set setup [get_property $endpoint slack_max]
    set early [get_property $endpoint slack_min]
    set wns [expr {min($wns, $setup)}]
    set hold [expr {min($hold, $early)}]
    if {$setup < 0} { set tns [expr {$tns + $setup}] }
  }
  return [list $wns $tns $hold]
}

set report [open $env(REPORT) w]
puts $report "slack by clock (ps)    setup wns  setup tns   hold wns"
foreach clock {core_clk rx_clk tx_clk} {
  lassign [slack_summary [all_registers -clock $clock -data_pins]] wns tns hold
  puts $report [format "%-20s %11.1f %10.1f %10.1f" "$clock registers" $wns $tns $hold]
}
lassign [slack_summary [all_outputs]] wns tns hold
puts $report [format "%-20s %11.1f %10.1f %10.1f" "output ports" $wns $tns $hold]
lassign [slack_summary [concat [all_registers -data_pins] [all_outputs]]] wns tns hold
puts $report [format "%-20s %11.1f %10.1f %10.1f" "all endpoints" $wns $tns $hold]
close $report
