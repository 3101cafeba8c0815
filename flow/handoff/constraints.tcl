foreach lef $env(LEFS) { read_lef $lef }
read_def $env(DEF)

# all three corners with their parasitics, so that each port's reference register is the one
# nearest the mean arrival at every corner
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach liberty $env(LIBERTY_[string toupper $corner]) { read_liberty -corner $corner $liberty }
  read_spef -corner $corner $env(SPEF)
}

# the mode's constraints on the routed layout, with the port budget procedures that only the
# sign-off command provides; write_sdc then gives every budget as a number and a reference pin
set ::clock_tree_built 1
proc read_constraints {path} {
  if {[catch {read_sdc $path} message]} { set ::constraints_error $message }
}
set ::constraints_error ""
with_output_to_variable text [list read_constraints $env(SDC)]
puts -nonewline $text
if {$::constraints_error ne ""} { error "$env(SDC): $::constraints_error" }
set warnings [regexp -all -inline -line {^\[WARNING .*$} $text]
if {[llength $warnings]} { error "$env(SDC): [llength $warnings] warnings, the first: [lindex $warnings 0]" }

set written $env(OUTPUT).written
write_sdc -no_timestamp $written

# a plain file needs neither the procedures nor the variables of the source
set file [open $written]
set constraints [read $file]
close $file
if {[regexp -line {^\s*source\s|at_mean_arrival|mean_clock_arrival|clock_arrival::} $constraints found]} {
  error "$written still holds '$found'"
}

# with several corners loaded the writer names the slow library of the driving cell, which the
# other corners lack; the cell alone binds at every corner, as in the source
regsub -all -line {^(set_driving_cell.*) -library \S+} $constraints {\1} constraints

set file [open $env(OUTPUT) w]
puts $file "# $env(DESIGN), mode $env(MODE): $env(SDC) as applied to the routed layout, with each port"
puts $file "# budget counted from the register clock pin nearest the mean clock arrival at the slow,"
puts $file "# typical and fast corners; the reason for every exception is given in that file"
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $constraints
close $file
file delete $written
