source scripts/flat_design.tcl
set report [open $env(REPORT) a]
set failed 0

proc row {target limit measured pass} {
  global report failed
  set verdict [expr {$pass ? "pass" : "FAIL"}]
  if {!$pass} { set failed 1 }
  puts $report [format "%-58s %-16s %-34s %s" $target $limit $measured $verdict]
}

# latest arrival and spread over pins, less an origin
proc insertion {pins {origin 0}} {
  set times [lmap pin $pins { expr {[arrival $pin] - $origin} }]
  list [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# the partition's core_clk pin, taken at the first cells inside it
proc partition_clock_arrival {instance} {
  set loads [get_pins -of_objects [get_nets $instance/core_clk] -filter "direction == input"]
  tcl::mathfunc::min {*}[lmap pin $loads { arrival $pin }]
}

set regions {link0 link1 link2 link3 host0 host1 host2 host3 crossbar_and_registers}
set gate_names [lmap r {0 1 2 3 4 5 6 7 8} { string cat "u_clock.g_region\[$r\].u_gate.u_icg" }]
set mode_corner "$env(MODE) $env(CORNER)"

# trunk targets, measured at the slow corner in the functional mode on the routed top
# the partitions' own figures need only their tree, and are measured as soon as it exists
set top_tree $env(TOP_TREE)
set partition_tree $env(PARTITION_TREE)
if {$env(TRUNK)} {
  set stage $env(TOP_STAGE)
  row "top database routed" "route or final" $stage [expr {$stage in {route final}}]
  if {$partition_tree && !$clock_tree_built} { set_propagated_clock [all_clocks] }

  if {$top_tree && $partition_tree} {
    foreach region $regions gate $gate_names {
      set time [arrival [get_pins $gate/GCLK]]
      row "core_clk arrival at the $region gate output" "260 to 300 ps" [format "%.1f ps" $time] [expr {$time >= 260 && $time <= 300}]
    }
    lassign [insertion [flop_clock_pins core_clk]] latest spread
    row "core_clk insertion to any flop" "at most 595 ps" [format "%.1f ps" $latest] [expr {$latest <= 595}]
    row "core_clk skew across the hierarchy" "at most 100 ps" [format "%.1f ps" $spread] [expr {$spread <= 100}]
  } else {
    foreach target {"core_clk arrival at every regional gate output" "core_clk insertion to any flop" "core_clk skew across the hierarchy"} {
      row $target - "not measured: no tree at the top" 0
    }
  }

  if {$partition_tree} {
    foreach instance $env(PARTITIONS) {
      set origin [partition_clock_arrival $instance]
      lassign [insertion [flop_clock_pins core_clk $instance/*] $origin] latest spread
      row "core_clk insertion inside $instance" "at most 280 ps" [format "%.1f ps" $latest] [expr {$latest <= 280}]
      row "core_clk skew within $instance" "at most 80 ps" [format "%.1f ps" $spread] [expr {$spread <= 80}]
    }
  } else {
    foreach target {"core_clk insertion inside each partition" "core_clk skew within each partition"} {
      row $target - "not measured: no tree in the partition" 0
    }
  }

  if {$top_tree && $partition_tree} {
    foreach instance $env(PARTITIONS) {
      set link [string index $instance end]
      foreach clock [list rx_clk$link tx_clk$link] {
        lassign [insertion [flop_clock_pins $clock $instance/*]] latest spread
        row "$clock insertion into $instance" "at most 350 ps" [format "%.1f ps" $latest] [expr {$latest <= 350}]
        row "$clock skew within $instance" "at most 80 ps" [format "%.1f ps" $spread] [expr {$spread <= 80}]
      }
    }

    # cfg_clk is generated from the core_clk pin, so its insertion counts from there, through the divider
    set origin [arrival [get_pins u_clock.u_cfg_gate.u_icg/GCLK]]
    lassign [insertion [flop_clock_pins cfg_clk]] latest spread
    row "cfg_clk insertion from the core_clk pin" "at most 420 ps" \
      [format "%.1f ps, %.1f ps after u_cfg_gate" $latest [expr {$latest - $origin}]] [expr {$latest <= 420}]
  } else {
    foreach target {"link clock insertion" "link clock skew" "cfg_clk insertion from the core_clk pin"} {
      row $target - "not measured: no tree at the top" 0
    }
  }
  if {$partition_tree && !$clock_tree_built} { unset_propagated_clock [all_clocks] }
}

# cfg_clk from the core_clk pin through the divider, at both corners of the functional mode, and its
# offset to the core_clk flops on the other end of its paths. These are figures, held to no limit.
proc figure {target measured} {
  global report
  puts $report [format "%-58s %-16s %-34s %s" $target - $measured -]
}

proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} { return $pin }
  }
  return ""
}

if {$env(MODE) eq "func"} {
  if {$top_tree && $partition_tree} {
    set gate_output [get_pins u_clock.u_cfg_gate.u_icg/GCLK]
    set divider [get_fanin -to [get_pins u_clock.u_cfg_gate.u_icg/CLK] -startpoints_only -flat]
    if {[llength $divider] != 1} { error "u_clock.u_cfg_gate is not fed by one register" }
    figure "cfg_clk at the divider's clock pin, $mode_corner" [format "%.1f ps from the core_clk pin" [arrival $divider]]
    figure "cfg_clk at the u_cfg_gate output, $mode_corner" [format "%.1f ps from the core_clk pin" [arrival $gate_output]]

    set cfg_pins [flop_clock_pins cfg_clk]
    set cfg_times [lmap pin $cfg_pins { arrival $pin }]
    figure "cfg_clk at its flops, $mode_corner" \
      [format "%.1f ps latest, %.1f ps mean" [tcl::mathfunc::max {*}$cfg_times] [mean $cfg_times]]

    # core_clk flops that feed a cfg_clk flop's D or take its output at theirs
    set core_clock_pins {}
    foreach pin [flop_clock_pins core_clk] {
      dict set core_clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set partners {}
    set exchanging {}
    foreach pin $cfg_pins {
      set cell [get_cells -of_objects $pin]
      set found 0
      set data [cell_pin $cell D]
      if {$data eq ""} continue
      foreach start [get_fanin -to $data -startpoints_only -flat] {
        if {[get_property $start is_port]} continue
        set name [get_full_name [get_cells -of_objects $start]]
        if {[dict exists $core_clock_pins $name]} {
          dict set partners $name [dict get $core_clock_pins $name]
          set found 1
        }
      }
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        if {[get_property $end is_port]} continue
        set name [get_full_name [get_cells -of_objects $end]]
        if {[dict exists $core_clock_pins $name]} {
          dict set partners $name [dict get $core_clock_pins $name]
          set found 1
        }
      }
      if {$found} { lappend exchanging $pin }
    }
    if {![dict size $partners]} {
      row "cfg_clk offset to its core_clk partner flops, $mode_corner" - "not measured: no core_clk partner" 0
    } else {
      set cfg_mean [mean [lmap pin $exchanging { arrival $pin }]]
      set core_mean [mean [lmap pin [dict values $partners] { arrival $pin }]]
      figure "cfg_clk offset to its core_clk partner flops, $mode_corner" \
        [format "%+.1f ps (%d and %d flops)" [expr {$cfg_mean - $core_mean}] [llength $exchanging] [dict size $partners]]
    }
  } else {
    foreach target {"cfg_clk at the divider, its gate and its flops" "cfg_clk offset to its core_clk partner flops"} {
      row "$target, $mode_corner" - "not measured: no tree at the top" 0
    }
  }
}

# every gate enable, setup and hold, in this mode and corner
foreach check {setup hold} property {slack_max slack_min} {
  set worst 1e30
  foreach region $regions gate $gate_names {
    set slack [get_property [get_pins $gate/ENA] $property]
    if {$slack < $worst} {
      set worst $slack
      set worst_region $region
    }
  }
  if {$worst > 1e20} {
    row "gate enable $check, $mode_corner" "at least 0 ps" "not timed" 0
  } else {
    row "gate enable $check, $mode_corner" "at least 0 ps" [format "%.1f ps (%s)" $worst $worst_region] [expr {$worst >= 0}]
  }
}

# flops behind a regional gate, which needs no tree
# each gate output becomes a clock of its own, so that core_clk keeps only the flops that no gate feeds
# and the other measures no longer hold, which is why this comes last
if {$env(TRUNK)} {
  set total [llength [flop_clock_pins core_clk]]
  set gated 0
  foreach gate $gate_names r {0 1 2 3 4 5 6 7 8} {
    create_generated_clock -name region$r -source [get_ports core_clk] -divide_by 1 [get_pins $gate/GCLK]
  }
  foreach r {0 1 2 3 4 5 6 7 8} { incr gated [llength [flop_clock_pins region$r]] }
  set share [expr {100.0 * $gated / max(1, $total)}]
  row "core_clk flops behind a regional gate" "at least 90%" [format "%.1f%% of %d" $share $total] [expr {$share >= 90}]
}

close $report
if {$failed} { exit 1 }
