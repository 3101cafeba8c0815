# no routing violation and no open: the rule checker writes the report, and the layout tool's check of
# the wiring, a hook under tools/, counts opens and dead ends
proc check_routes {report} {
  drt::check_drc -output_file $report
  set file [open $report]
  set text [read $file]
  close $file
  set violations [regexp -all -line {^violation type:} $text]
  set kinds {}
  foreach {line kind} [regexp -all -line -inline {^violation type: (.*)$} $text] { dict incr kinds $kind }
  set summary "routing violations $violations"
  if {$violations} { append summary " ([join [lmap {kind count} $kinds {concat $count $kind}] {, }])" }
  set opens [source $::env(LAYOUT_WIRING_CHECK)]
  append summary ", opens or dead ends of the wiring $opens"
  if {$violations || $opens} { error "route check: $summary; report $report" }
  puts "route check: $summary"
}
