source flow/common/scan_order.tcl
set block [ord::get_db_block]

# each clock is one region: chain 0 takes the rx_clk flops, 1 the tx_clk flops, 2 and 3 the core_clk
# flops in two halves, so no chain leaves its region and none needs a lockup latch
proc scan_clock {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {[set parent [scan_clock_parent $net]] ne ""} { set net $parent }
  set ports [$net getBTerms]
  if {[llength $ports] != 1} { error "scan order: [$flop getName] is clocked from [$net getName], no clock port" }
  [lindex $ports 0] getName
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [scan_clock $inst] $inst
  }
}
if {[lsort [dict keys $flops]] ne {core_clk rx_clk tx_clk}} {
  error "scan order: scan flops on [dict keys $flops], not on core_clk, rx_clk and tx_clk"
}

proc port_place {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [$box xMin] [$box yMin]
}

set chains {}
foreach {chain clock} {0 rx_clk 1 tx_clk} {
  lassign [scan_tree_order [dict get $flops $clock] [port_place "scan_in\[$chain\]"]] order
  dict set chains $chain [list $order]
}
lassign [scan_tree_order [dict get $flops core_clk] [port_place "scan_in\[2\]"]] order
set half [expr {[llength $order] / 2}]
dict set chains 2 [list [lrange $order 0 [expr {$half - 1}]]]
dict set chains 3 [list [lrange $order $half end]]

# heads, tails and old links are found before any chain is taken apart
set links [scan_link_nets]
set ends {}
dict for {chain segments} $chains {
  dict set ends $chain [list [scan_head_net $chain] [scan_tail_pin $chain]]
}
dict for {chain segments} $chains {
  lassign [dict get $ends $chain] head tail
  scan_chain $chain $head $tail $segments DLLx1_ASAP7_75t_R
  puts "scan order: chain $chain, [llength [lindex $segments 0]] flops"
}
puts "scan order: [scan_remove_dangling $links] buffers of the old links removed"
detailed_placement
