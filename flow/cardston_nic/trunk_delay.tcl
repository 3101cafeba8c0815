source $::env(LAYOUT_ROUTER_OPTIONS)

# parasitics for the arrivals: the placement's at the clock tree, the global routes' after them
set trunk_estimate -placement

# arrival of core_clk, or of a clock divided from it, at the slow corner, midway between early and late so
# that the derates cancel as in the trunk report, averaged over the given pins
proc slow_arrival {pins {clock core_clk}} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene slow -digits 2 [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no $clock arrival at $pin"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  expr {$total / [llength $pins]}
}

# a delay buffer in front of load pins of one net, beside the first of them
proc add_delay_buffer {pins cell name} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set box [[[$block findITerm [lindex $pins 0]] getInst] getBBox]
  set x [expr {double([$box xMin]) / $micron - 1.0}]
  set y [expr {double([$box yMin]) / $micron}]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name trunk_delay_$name -net_name trunk_delay_${name}_clock
}

# the delay buffer right in front of the pins, if there is one, is taken out again, its loads going back
# to the net that feeds it
proc remove_delay_buffer {pins} {
  set block [ord::get_db_block]
  set output [[$block findITerm [lindex $pins 0]] getNet]
  set driver ""
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match trunk_delay_* [$driver getName]]} { return 0 }
  set input [[$driver findITerm A] getNet]
  set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  odb::dbInst_destroy $driver
  foreach load $loads { $load connect $input }
  odb::dbNet_destroy $output
  return 1
}

# pads load pins with delay buffers until the arrival at reference pins behind them is within a step of
# the target: coarse steps first, then a fine one, and a buffer is taken out again where it came too late
proc pad_to_arrival {pins references target coarse fine name {clock core_clk}} {
  set routed [expr {$::trunk_estimate eq "-global_routing"}]
  for {set round 0} {$round < 40} {incr round} {
    # extracted parasitics are kept, since the new nets only join cells that abut
    if {$::trunk_estimate ne "extracted"} { estimate_parasitics $::trunk_estimate }
    set arrival [slow_arrival $references $clock]
    set short [expr {$target - $arrival}]
    if {$routed} { global_route -start_incremental }
    if {$short > 25.0} {
      add_delay_buffer $pins $coarse $name
    } elseif {$short > 5.0} {
      add_delay_buffer $pins $fine $name
    } elseif {$short < -10.0 && [remove_delay_buffer $pins]} {
    } else {
      if {$routed} { global_route -end_incremental }
      break
    }
    if {$routed} {
      detailed_placement
      global_route -end_incremental
    }
  }
  puts [format "trunk: %s at %.1f ps, target %.1f ps" $name $arrival $target]
  return $arrival
}

# the trunk's nets: the port's, those between trunk and delay buffers, and those into the gates
proc trunk_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {[regexp {^trunk_(root|free|west|east|north|south|delay_gate)} [$inst getName]]} {
      lappend nets [[[$inst findITerm A] getNet] getName]
    }
  }
  for {set region 0} {$region < 9} {incr region} {
    set gate [$block findInst "u_clock.g_region\[$region\].u_gate.u_icg"]
    lappend nets [[[$gate findITerm CLK] getNet] getName]
  }
  lappend nets cfg_clk_out_port
  lsort -unique $nets
}

# trunk wires on M6 and M7 at double width and spacing
proc rule_trunk {} {
  if {[[ord::get_db_block] findNonDefaultRule trunk] eq "NULL"} {
    create_ndr -name trunk -width *2 -spacing *2
  }
  foreach net [trunk_nets] {
    assign_ndr -ndr trunk -net $net
    route_net_on_layers $net M6-M7
  }
}

# registers behind a net, through buffers and, unless told otherwise, clock gates
proc registers_behind {net {through {BUF* ICG*}}} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock]} continue
      if {[llength [lmap pattern $through { if {[string match $pattern $master]} { set pattern } else continue }]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}


proc gate_of {region} {
  [ord::get_db_block] findInst "u_clock.g_region\[$region\].u_gate.u_icg"
}

# registers of the partitions sit behind their gate by the partition's own tree: the middle of its
# earliest and latest register as the slow view gives them
proc partition_insertion {liberty} {
  set text [read [open $liberty]]
  set start [string first {pin("core_clk")} $text]
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first $kind $text $start]
    regexp {values\("([0-9.]+)} [string range $text $at end] -> value
    lappend times $value
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

proc register_sample {net} {
  set registers [registers_behind $net]
  set step [expr {max(1, [llength $registers] / 30)}]
  set picked {}
  for {set k 0} {$k < [llength $registers]} {incr k $step} { lappend picked [[lindex $registers $k] getName /] }
  return $picked
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getName / } else continue }
}

# partition gates late in the trunk's window, since the partition's tree is the shortest; every top
# register at the partitions' insertion: a region's gate comes earlier in the window by as much as its
# tree is longer, and a region whose tree is too short for the window takes delay behind its gate
proc balance_trunk {partition_liberty} {
  set earliest 270.0
  set latest 292.0
  set partition_gate 288.0
  set coarse_delay BUFx2_ASAP7_75t_R
  set fine_delay BUFx2_ASAP7_75t_SL
  set register_target [expr {$partition_gate + [partition_insertion $partition_liberty]}]
  puts "trunk: registers aimed at $register_target ps"
  set gates [get_cells [lmap region {0 1 2 3 4 5 6 7 8} { [gate_of $region] getName }]]
  unset_dont_touch $gates
  foreach region {0 1 2 3} {
    set gate [[gate_of $region] getName]
    pad_to_arrival [list $gate/CLK] [list $gate/GCLK] $partition_gate $coarse_delay $fine_delay gate$region
  }
  # the crossbar region's long tree puts its many registers 40 to 50 ps after the rest and pulls the mean
  # of the top's registers up with it, so the host port registers aim 30 ps later to stay within 5% of a
  # period of that mean
  set host_target [expr {$register_target + 30.0}]
  foreach round {1 2} {
    foreach region {4 5 6 7 8} {
      set gate [gate_of $region]
      set net [[$gate findITerm GCLK] getNet]
      set aim [expr {$region < 8 ? $host_target : $register_target}]
      estimate_parasitics $::trunk_estimate
      set tree [expr {[slow_arrival [register_sample $net]] - [slow_arrival [list [$gate getName]/GCLK]]}]
      set target [expr {min($latest, max($earliest, $aim - $tree))}]
      puts [format "trunk: region %d tree %.1f ps, gate aimed at %.1f ps" $region $tree $target]
      pad_to_arrival [list [$gate getName]/CLK] [list [$gate getName]/GCLK] $target $coarse_delay $fine_delay gate$region
      if {$aim - $tree > $latest + 10.0} {
        pad_to_arrival [loads_of $net] [register_sample $net] $aim $coarse_delay $fine_delay region$region
      }
    }
  }
  set free [[ord::get_db_block] findNet core_clk_free]
  pad_to_arrival [list trunk_free/A] [register_sample $free] $register_target $coarse_delay $fine_delay free
  set_dont_touch $gates
}
