# every supply pin on a net of its kind
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} { error "$open supply pins are not on a supply net" }
}

# every macro placed, fixed, inside the core, on the manufacturing grid and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# both supply nets in one piece, down to every cell
proc check_grid {} {
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} { error "supply net $net is not one connected grid" }
  }
}

# constraints whose names match nothing stop the flow
proc read_checked_sdc {path} {
  set failed [catch {with_output_to_variable text { read_sdc $path }} message]
  puts -nonewline $text
  if {$failed} { error "$path: $message" }
  set unmatched [regexp -all -line {^\[WARNING STA-0(349|350|351|352|353)\].*$} $text]
  if {$unmatched} { error "$path: $unmatched names match nothing" }
}

# every timing endpoint constrained
proc check_constrained {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  puts -nonewline $text
  if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} { error "$count unconstrained endpoints" }
}
