# insertion and skew of each clock at each corner, and the slowest register clock pin
set file $env(CLOCK_REPORT)
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 >> $file
  report_clock_skew -setup -scenes $corner -digits 1 >> $file
}
set report [open $file a]
foreach clock {core_clk rx_clk tx_clk} {
  set slowest 0.0
  set slowest_pin ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin [get_full_name $pin]
    }
  }
  puts $report [format "%s register clock pins: slowest slew %.1f ps over the corners, at %s" $clock $slowest $slowest_pin]
}
close $report
