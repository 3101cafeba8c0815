set report [open $env(REPORT) a]
set label $env(LABEL)
set failed 0

proc row {check measured pass} {
  global report failed label
  if {!$pass} { set failed 1 }
  puts $report [format "%-34s %-44s %-44s %s" $label $check $measured [expr {$pass ? "pass" : "FAIL"}]]
  flush $report
}

# the kit's own Liberty files put a timing group on some output pins, which the timer passes by;
# every other warning tells of a name or a file that does not fit
set harmless {1212}

# runs a read and sorts its messages: an error, or a warning that is not harmless, fails it
proc run_caught {command} {
  if {[catch {uplevel #0 $command} message]} { set ::read_error $message }
}
proc read_step {check command} {
  global harmless
  set ::read_error ""
  with_output_to_variable text [list run_caught $command]
  puts -nonewline $text
  set message $::read_error
  set broken [expr {$message ne ""}]
  set warnings {}
  foreach {line code} [regexp -all -inline -line {^Warning:? ?(\d*):? .*$} $text] {
    if {$code ni $harmless} { lappend warnings $line }
  }
  if {$broken} {
    puts "$check: $message"
    row $check "cannot read: [string range $message 0 30]" 0
    return 0
  }
  foreach line [lrange $warnings 0 4] { puts "$check: $line" }
  row $check "[llength $warnings] warnings" [expr {[llength $warnings] == 0}]
  return [expr {[llength $warnings] == 0}]
}

# every file there and not empty
set files [list {*}$env(LIBERTY) $env(NETLIST) $env(SPEF) $env(SDC) $env(VIEW_LIBERTY)]
set missing [lmap path $files { if {[file size [expr {[file exists $path] ? $path : "/dev/null"}]] > 0} continue; set path }]
row "files present" "[llength $missing] of [llength $files] missing" [expr {![llength $missing]}]
foreach path $missing { puts "missing or empty: $path" }

read_step "Liberty read" [list foreach liberty $env(LIBERTY) { read_liberty $liberty }]
read_step "netlist read" [list read_verilog $env(NETLIST)]
if {![read_step "netlist linked" [list link_design $env(TOP)]]} {
  close $report
  exit 1
}

# parasitics: every net named in the file is found, and every net with a load is annotated
read_step "parasitics read" [list read_spef $env(SPEF)]
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {[regexp {Found (\d+) unannotated drivers} $text -> count] && [regexp {Found (\d+) partially unannotated drivers} $text]} {
  # an output that drives nothing has no wire to annotate
  set unannotated 0
  set idle 0
  foreach {line pin} [regexp -all -inline -line {^ (\S+)$} $text] {
    set driver [get_pins -quiet $pin]
    set net [expr {$driver eq "" ? [get_nets -quiet $pin] : [get_nets -quiet -of_objects $driver]}]
    set loads [expr {$net eq "" ? 1 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                                      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$loads} { incr unannotated; puts "unannotated: $pin" } else { incr idle }
  }
  regexp {Found (\d+) partially unannotated drivers} $text -> partial
  row "every loaded net annotated" "$unannotated unannotated, $partial in part ($idle drive nothing)" [expr {$unannotated + $partial == 0}]
} else {
  row "every loaded net annotated" "annotation report unread" 0
}

# constraints: plain SDC, every name found
read_step "constraints read" [list read_sdc $env(SDC)]

# endpoints that OpenSTA leaves unconstrained are noted for the integrator; the constraints
# themselves are judged by sign-off
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set endpoints [lmap {line pin} [regexp -all -inline -line {^  (\S+)$} $text] { set pin }]
set listed [join [lrange $endpoints 0 2] ", "][expr {[llength $endpoints] > 3 ? ", ..." : ""}]
puts $report [format "%-34s %-44s %s" $label "note: unconstrained endpoints" "[llength $endpoints] $listed"]
flush $report

# the block's own timing view: one cell with exactly the netlist's ports and directions
if {[read_step "block timing view read" [list read_liberty $env(VIEW_LIBERTY)]]} {
  set view_cell [lindex [get_lib_cells -quiet */$env(TOP)] end]
  if {$view_cell eq ""} {
    row "block timing view ports" "no cell $env(TOP)" 0
  } else {
    set netlist_ports [lsort [lmap port [get_ports *] { list [get_full_name $port] [get_property $port direction] }]]
    set view_ports {}
    foreach pin [get_lib_pins -of_objects $view_cell] {
      set direction [get_property $pin direction]
      if {[$pin is_bus] || $direction in {power ground}} continue
      lappend view_ports [list [get_name $pin] $direction]
    }
    set view_ports [lsort $view_ports]
    set only_netlist [lmap port $netlist_ports { if {$port in $view_ports} continue; set port }]
    set only_view [lmap port $view_ports { if {$port in $netlist_ports} continue; set port }]
    foreach port [lrange [concat $only_netlist $only_view] 0 9] { puts "port on one side only: $port" }
    row "block timing view ports" "[llength $only_netlist] netlist only, [llength $only_view] view only" \
      [expr {![llength $only_netlist] && ![llength $only_view]}]

    # the view's clock pins are the ports on which the constraints define clocks
    set view_clocks [lsort [lmap pin [get_lib_pins -of_objects $view_cell] {
      expr {[get_property $pin is_clock] && ![$pin is_bus] ? [get_name $pin] : [continue]}
    }]]
    set sdc_clocks {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} { lappend sdc_clocks [get_full_name $source] }
      }
    }
    set sdc_clocks [lsort -unique $sdc_clocks]
    set differ [concat [lmap name $view_clocks { if {$name in $sdc_clocks} continue; set name }] \
                       [lmap name $sdc_clocks { if {$name in $view_clocks} continue; set name }]]
    foreach name $differ { puts "clock port in one of view and constraints only: $name" }
    row "clock ports of view and constraints" "[llength $sdc_clocks] in the constraints, [llength $differ] differ" \
      [expr {[llength $sdc_clocks] && ![llength $differ]}]
  }
}

close $report
exit $failed
