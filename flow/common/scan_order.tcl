# chains reordered on the built clock tree: each chain takes the flops of a clock region leaf by leaf, so
# that each link joins flops of one leaf buffer or of neighbouring leaves, and a lockup latch is put
# where a chain leaves a region

# the net that feeds a clock net through a buffer, an inverter or a clock gate, or "" at the root
proc scan_clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [[$inst findITerm CLK] getNet] }
    if {[regexp {^(BUF|INV|CKINV)} $master]} { return [[$inst findITerm A] getNet] }
    return ""
  }
  return ""
}

proc scan_place {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

proc scan_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# the flops in the order of their clock tree: from a net, the nearest of its own flops and of the subtrees
# below it comes next, each subtree taken whole; returns the place where the walk ends
proc scan_walk {net place} {
  set items {}
  if {[dict exists $::scan_sinks $net]} {
    foreach flop [dict get $::scan_sinks $net] { lappend items [list flop $flop [scan_place $flop]] }
  }
  if {[dict exists $::scan_children $net]} {
    foreach child [dict get $::scan_children $net] {
      lassign [dict get $::scan_weight $child] count sum_x sum_y
      lappend items [list tree $child [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
    }
  }
  while {[llength $items]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $items {
      set distance [scan_distance $place [lindex $item 2]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind object centre
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend ::scan_order $object
      set place $centre
    } else {
      set place [scan_walk $object $place]
    }
  }
  return $place
}

# flops of one region in tree order from a starting place; returns the order and the place where it ends
proc scan_tree_order {flops place} {
  set ::scan_sinks {}
  set ::scan_children {}
  set ::scan_weight {}
  set roots {}
  foreach flop $flops {
    lassign [scan_place $flop] x y
    set net [[$flop findITerm CLK] getNet]
    dict lappend ::scan_sinks $net $flop
    while {$net ne ""} {
      if {[dict exists $::scan_weight $net]} {
        lassign [dict get $::scan_weight $net] count sum_x sum_y
      } else {
        lassign {0 0.0 0.0} count sum_x sum_y
        set parent [scan_clock_parent $net]
        if {$parent eq ""} {
          lappend roots $net
        } else {
          dict lappend ::scan_children $parent $net
        }
      }
      dict set ::scan_weight $net [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
      set net [scan_clock_parent $net]
    }
  }
  set ::scan_order {}
  foreach root $roots { set place [scan_walk $root $place] }
  list $::scan_order $place
}

# the net into a chain's first flop: the scan input's own net, or that of the buffers behind it
proc scan_head_net {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# the pin that takes a chain's last flop: the scan output itself, or the input of the buffers in front of it
proc scan_tail_pin {chain} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set pin $port
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    if {$loads + [llength [$net getBTerms]] != 1} break
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
  return $pin
}

proc scan_output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# a chain from its head net to its tail pin through segments of flops, one segment a region; a lockup
# latch on the clock of the last flop of a segment carries the chain into the next
proc scan_chain {chain head tail segments latch_cell} {
  set block [ord::get_db_block]
  set previous $head
  set latches 0
  set last ""
  foreach segment $segments {
    if {$last ne ""} {
      set name scan_lockup_${chain}_$latches
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $latch_cell] $name]
      set output [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      [$latch findITerm Q] connect $output
      $latch setLocation {*}[scan_place $last]
      $latch setPlacementStatus PLACED
      set previous $output
      incr latches
    }
    foreach flop $segment {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [scan_output_net $flop]
      set last $flop
    }
  }
  $tail disconnect
  $tail connect $previous
  return $latches
}

# buffers left driving nothing once the old links are gone, and their nets
proc scan_remove_dangling {nets} {
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    if {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      lappend nets [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
  return $removed
}

# every net that now carries a chain link, before the chains are taken apart
proc scan_link_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL"} { lappend nets $net }
  }
  lsort -unique $nets
}
