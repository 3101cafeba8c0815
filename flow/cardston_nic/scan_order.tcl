source flow/common/scan_order.tcl
set block [ord::get_db_block]

# clock regions by the net behind their gate: host ports 4 to 7, crossbar and registers 8 and cfg_clk;
# what reaches core_clk past no gate is the ungated branch
set region_nets {}
foreach region {4 5 6 7 8} {
  set gate [$block findInst "u_clock.g_region\[$region\].u_gate.u_icg"]
  dict set region_nets [[$gate findITerm GCLK] getNet] $region
}
dict set region_nets [[[$block findInst u_clock.u_cfg_gate.u_icg] findITerm GCLK] getNet] cfg

proc scan_region {flop regions} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne ""} {
    if {[dict exists $regions $net]} { return [dict get $regions $net] }
    set net [scan_clock_parent $net]
  }
  return free
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [scan_region $inst $region_nets] $inst
  }
}

if {[lsort [dict keys $flops]] ne {4 5 6 7 8 cfg free}} {
  error "scan order: scan flops in regions [lsort [dict keys $flops]], not in 4 to 8, cfg_clk and the ungated branch"
}

proc port_place {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [$box xMin] [$box yMin]
}

# core_clk regions in an order that follows the floorplan from the scan ports at the notch's inner
# corner: host1 and host0 on the north arm, the ungated branch, crossbar and registers, then host2 and
# host3 on the east arm
set place [port_place "scan_in\[16\]"]
set sequence {}
foreach region {5 4 free 8 6 7} {
  lassign [scan_tree_order [dict get $flops $region] $place] order place
  foreach flop $order { lappend sequence [list $region $flop] }
  puts "scan order: region $region, [llength $order] flops"
}

# four core_clk chains of equal length, each split into segments at the region boundaries, and cfg_clk's
# chain
set quarter [expr {([llength $sequence] + 3) / 4}]
set chains {}
foreach chain {16 17 18 19} {
  set first [expr {($chain - 16) * $quarter}]
  set segments {}
  set segment {}
  set current ""
  foreach entry [lrange $sequence $first [expr {$first + $quarter - 1}]] {
    lassign $entry region flop
    if {$region ne $current && [llength $segment]} {
      lappend segments $segment
      set segment {}
    }
    set current $region
    lappend segment $flop
  }
  lappend segments $segment
  dict set chains $chain $segments
}
lassign [scan_tree_order [dict get $flops cfg] [port_place "scan_in\[20\]"]] order
dict set chains 20 [list $order]

# heads, tails and old links are found before any chain is taken apart
set links [scan_link_nets]
set ends {}
dict for {chain segments} $chains {
  dict set ends $chain [list [scan_head_net $chain] [scan_tail_pin $chain]]
}
dict for {chain segments} $chains {
  lassign [dict get $ends $chain] head tail
  set latches [scan_chain $chain $head $tail $segments DLLx1_ASAP7_75t_R]
  puts "scan order: chain $chain, [llength [concat {*}$segments]] flops, $latches lockup latches"
}
puts "scan order: [scan_remove_dangling $links] buffers of the old links removed"
detailed_placement
