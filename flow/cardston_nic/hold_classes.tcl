proc pin_kind {pin} {
  if {[$pin is_top_level_port]} { return port }
  switch -glob [get_property [$pin instance] ref_name] {
    fake* { return sram }
    link_port { return partition }
  }
  return register
}

# a hold path counts for the srams or the partitions by its end, then for the scan inputs of flops,
# then for the ports by either end
proc hold_class {end} {
  set kind [pin_kind [$end pin]]
  if {$kind ne "register"} { return $kind }
  if {[get_property [$end pin] lib_pin_name] eq "SI"} { return si }
  if {[pin_kind [$end startpoint]] eq "port"} { return port }
  return other
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} { return none }
  get_name $clock
}

# every endpoint under the limit at the fast corner, with the worst hold path's class and parts
proc write_hold_endpoints {file limit} {
  set out [open $file w]
  puts $out [join {endpoint class slack library_hold skew startpoint start_kind launch_clock capture_clock check} \t]
  set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
  foreach end $ends {
    set start [$end startpoint]
    set row [list [get_full_name [$end pin]] [hold_class $end]]
    foreach time [list [$end slack] [$end margin] [$end clk_skew]] {
      lappend row [format %.1f [sta::time_sta_ui $time]]
    }
    lappend row [get_full_name $start] [pin_kind $start] [clock_name [$end source_clk]] [clock_name [$end target_clk]] [$end check_role]
    puts $out [join $row \t]
  }
  close $out
  puts "hold endpoints: [llength $ends] under $limit ps in $file"
}

# per class: endpoints under the margin and under zero, and the worst slack
proc hold_endpoint_table {tsv file margin} {
  set input [open $tsv]
  gets $input
  set classes {sram partition si port other}
  foreach class $classes { dict set table $class [list 0 0 1e30] }
  while {[gets $input line] >= 0} {
    lassign [split $line \t] endpoint class slack
    if {$slack >= $margin} continue
    lassign [dict get $table $class] under failing worst
    incr under
    if {$slack < 0} { incr failing }
    dict set table $class [list $under $failing [expr {min($worst, $slack)}]]
  }
  close $input
  set out [open $file w]
  puts $out [format "%-10s %16s %12s %14s" class "under $margin ps" "under 0 ps" "worst slack"]
  foreach class $classes {
    lassign [dict get $table $class] under failing worst
    puts $out [format "%-10s %16d %12d %14s" $class $under $failing [expr {$under ? [format %.1f $worst] : "-"}]]
  }
  close $out
}
