# fast-corner core_clk arrival at a pin, early or late
proc fast_arrival {pin edge} {
  with_output_to_variable text { report_arrival -scene fast -digits 2 [get_pins $pin] }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at $pin"
  }
  expr {$edge eq "early" ? $early : $late}
}

# the median early arrival at the registers that launch into an sram's inputs
proc sram_launch_arrival {sram} {
  set block [ord::get_db_block]
  set inputs {}
  foreach iterm [[$block findInst $sram] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[sta::is_clock [sta::find_pin [$iterm getName /]]]} continue
    lappend inputs [$iterm getName /]
  }
  set arrivals {}
  foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
    if {[$start is_top_level_port] || ![sta::is_clock [sta::find_pin [get_full_name $start]]]} continue
    lappend arrivals [fast_arrival [get_full_name $start] early]
  }
  if {![llength $arrivals]} { error "no register launches into $sram" }
  set arrivals [lsort -real $arrivals]
  lindex $arrivals [expr {[llength $arrivals] / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# An sram's clock buffer hung beside the nearest leaf drives the macro's clock pins over a long wire,
# and its clock came 20 to 60 ps after the registers that launch into it, against 50 ps of hold at
# every sram input. Each buffer is tried on every net of the tree from its leaf up to the region's
# root and in each size, and keeps the place where the sram's clock lands nearest those registers'
# median at the fast corner, where hold is checked.
proc balance_sram_clocks {buffers sizes} {
  set block [ord::get_db_block]
  foreach name $buffers {
    set buffer [$block findInst $name]
    set output [[$buffer findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { $iterm getName / } else continue }]
    set sram [[[$block findITerm [lindex $loads 0]] getInst] getName]
    set target [sram_launch_arrival $sram]

    # tree buffers only: a long wire on a gate's output or on the trunk's delay buffers behind it
    # slows the whole region
    set candidates {}
    set net [[$buffer findITerm A] getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [string match trunk_* [$driver getName]]} break
      lappend candidates $net
      set net [[$driver findITerm A] getNet]
    }
    if {![llength $candidates]} { error "$name hangs on no tree buffer" }

    set best {}
    set best_error 1e30
    foreach net $candidates {
      [$buffer findITerm A] connect $net
      foreach size $sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set late [tcl::mathop::+ {*}[lmap load $loads { fast_arrival $load late }]]
        set skew [expr {$late / [llength $loads] - $target}]
        if {abs($skew) < $best_error} {
          set best [list $net $size $skew]
          set best_error [expr {abs($skew)}]
        }
      }
    }
    lassign $best net size skew
    [$buffer findITerm A] connect $net
    $buffer swapMaster [[ord::get_db] findMaster $size]
    puts [format "sram clock: %s on %s, %s, %.1f ps from its launching registers' median" $sram [$net getName] $size $skew]
  }
  estimate_parasitics -placement
}
