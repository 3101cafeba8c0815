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
set harmless {STA-1212}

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
  foreach {line code} [regexp -all -inline -line {^\[WARNING ([^\]]*)\].*$} $text] {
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

set files [list {*}$env(LEFS) {*}$env(LIBERTY) $env(VIEW_LEF) $env(NETLIST)]
set missing [lmap path $files { if {[file size [expr {[file exists $path] ? $path : "/dev/null"}]] > 0} continue; set path }]
row "files present" "[llength $missing] of [llength $files] missing" [expr {![llength $missing]}]
foreach path $missing { puts "missing or empty: $path" }

# the kit's views and those of the blocks inside, then the netlist linked to them
read_step "cell and block LEF read" [list foreach lef $env(LEFS) { read_lef $lef }]
read_step "Liberty read" [list foreach liberty $env(LIBERTY) { read_liberty $liberty }]
read_step "netlist read" [list read_verilog $env(NETLIST)]
if {![read_step "netlist linked" [list link_design $env(TOP)]]} {
  close $report
  exit 1
}

# the block's own abstract
if {![read_step "block LEF read" [list read_lef $env(VIEW_LEF)]]} {
  close $report
  exit 1
}
set master [[ord::get_db] findMaster $env(TOP)]
if {$master eq "NULL"} {
  row "block LEF macro" "no macro $env(TOP)" 0
  close $report
  exit 1
}
set micron [[ord::get_db_tech] getLefUnits]
set width [expr {double([$master getWidth]) / $micron}]
set height [expr {double([$master getHeight]) / $micron}]
row "block LEF macro" [format "%s, %.3f x %.3f um" [$master getType] $width $height] \
  [expr {[$master getType] eq "BLOCK" && $width > 0 && $height > 0}]

# pins: the same names and directions as the netlist's ports, each with a shape inside the outline
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] { dict set ports [$bterm getName] [$bterm getIoType] }
set pins {}
set supplies {}
set shapeless {}
set outside {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set kind [$mterm getSigType]
  if {$kind in {POWER GROUND}} {
    lappend supplies $kind
  } else {
    dict set pins $name [$mterm getIoType]
  }
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if {![llength $boxes]} { lappend shapeless $name }
  foreach box $boxes {
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
      lappend outside $name
      break
    }
  }
}
set only_netlist [lmap name [dict keys $ports] { if {[dict exists $pins $name]} continue; set name }]
set only_view [lmap name [dict keys $pins] { if {[dict exists $ports $name]} continue; set name }]
set turned [lmap name [dict keys $ports] {
  if {![dict exists $pins $name] || [dict get $pins $name] eq [dict get $ports $name]} continue
  set name
}]
foreach name [lrange $only_netlist 0 9] { puts "port without a LEF pin: $name" }
foreach name [lrange $only_view 0 9] { puts "LEF pin without a port: $name" }
foreach name [lrange $turned 0 9] { puts "pin of another direction than its port: $name" }
row "LEF pins against netlist ports" "[llength $only_netlist] ports without pin, [llength $only_view] pins without port" \
  [expr {![llength $only_netlist] && ![llength $only_view]}]
row "pin directions" "[llength $turned] differ" [expr {![llength $turned]}]
row "supply pins" "[llength [lsearch -all $supplies POWER]] power, [llength [lsearch -all $supplies GROUND]] ground" \
  [expr {"POWER" in $supplies && "GROUND" in $supplies}]
row "pin shapes" "[llength $shapeless] without shape, [llength $outside] outside" \
  [expr {![llength $shapeless] && ![llength $outside]}]

close $report
exit $failed
