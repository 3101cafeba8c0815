set block [ord::get_db_block]

# the clock port behind a clock pin, through clock gates; before the tree there are no buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [clock_port [[$driver getInst] findITerm CLK]]
    }
  }
  return [$net getName]
}

# scan flops by clock port, in the order of a snake through 10 um strips from the south edge,
# where the scan pins are
set strip [expr {10 * [$block getDbUnitsPerMicron]}]
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set row [expr {$y / $strip}]
  set along [expr {$row % 2 ? -$x : $x}]
  dict lappend domains $clock [list $row $along $inst]
}

proc snake {entries} { lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] { lindex $entry 2 } }

set core_flops [snake [dict get $domains core_clk]]
set half [expr {[llength $core_flops] / 2}]
set chains [list \
  0 [snake [dict get $domains rx_clk]] \
  1 [snake [dict get $domains tx_clk]] \
  2 [lrange $core_flops 0 [expr {$half - 1}]] \
  3 [lrange $core_flops $half end]]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

foreach {chain flops} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  # the rtl ties the scan output low; the last flop drives it instead
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    $out disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {![string match TIE* [[$driver getMaster] getName]]} { error "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell" }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tied
  }
  $out connect $previous
  puts "scan chain $chain: [llength $flops] flops"
}
