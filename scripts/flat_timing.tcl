source scripts/flat_design.tcl

# worst slack and the sum of negative slack of each path group, which is the capturing clock
proc group_slacks {side count args} {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -format end -digits 2 {*}$args
  }
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^\S+ group (.+)$} $line -> group]} continue
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} { dict lappend slacks $group $slack }
  }
  return $slacks
}

set report [open $env(REPORT) a]
set failed 0
foreach side {max min} check {setup hold} {
  set worst [group_slacks $side 1]
  set negative [group_slacks $side 1000000 -slack_max 0]
  dict for {group slacks} $worst {
    set wns [lindex $slacks 0]
    set tns 0.0
    if {[dict exists $negative $group]} {
      foreach slack [dict get $negative $group] { if {$slack < 0} { set tns [expr {$tns + $slack}] } }
    }
    set verdict [expr {$wns < 0 ? "FAIL" : "pass"}]
    if {$wns < 0} {
      set failed 1
      report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -path_group $group \
        -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
    puts $report [format "%-6s %-5s %-6s %-14s %10.1f %12.1f  %s" $env(MODE) $env(CORNER) $check $group $wns $tns $verdict]
  }
}
# untimed endpoints, other than a forwarded clock's port
with_output_to_variable text { check_setup -verbose -no_clock -unconstrained_endpoints }
set untimed 0
foreach line [split $text "\n"] {
  if {![regexp {^  (\S+)$} $line -> name] || [llength [get_clocks -quiet $name]]} continue
  # an input that drives nothing starts no path: it is not an endpoint left untimed
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
    if {![llength $loads]} continue
  }
  incr untimed
}
if {$untimed} { set failed 1 }
puts $report [format "%-6s %-5s %-6s %-14s %10d %12s  %s" $env(MODE) $env(CORNER) untimed endpoints $untimed "" [expr {$untimed ? "FAIL" : "pass"}]]
close $report
if {$failed} { exit 1 }
