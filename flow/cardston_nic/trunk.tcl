set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [microns $x] [microns $y]
}


# sinks of a gate's output: register and gate clock pins, macros aside
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} continue
    lappend sinks $iterm
  }
  return $sinks
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_place $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc place_cell {inst x y} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
}

# clock gates are kept from repair (the generated cfg_clk sits on one); the trunk and trees rewire them
set clock_gates [get_cells -quiet -filter "ref_name == ICGx1_ASAP7_75t_R" *]
unset_dont_touch $clock_gates

# gates leave the clock control fence for their regions
set gates {}
foreach region {0 1 2 3 4 5 6 7 8} {
  set gate [gate_of $region]
  if {[$gate getGroup] ne "NULL"} { [$gate getGroup] removeInst $gate }
  dict set gates $region $gate
}

# partition gates just outside the partition's core_clk pin, on the side of the edge it lies on
foreach region {0 1 2 3} {
  set partition [$block findInst u_link$region]
  lassign [pin_place [$partition findITerm core_clk]] x y
  set box [$partition getBBox]
  if {abs($y - [microns [$box yMin]]) < abs($y - [microns [$box yMax]])} {
    set y [expr {[microns [$box yMin]] - 1.5}]
  } else {
    set y [expr {[microns [$box yMax]] + 0.8}]
  }
  place_cell [dict get $gates $region] [expr {$x - 0.5}] $y
}

# host and crossbar gates in the middle of their registers
foreach region {4 5 6 7 8} {
  set gate [dict get $gates $region]
  lassign [centre_of [register_sinks [[$gate findITerm GCLK] getNet]]] x y
  place_cell $gate $x $y
}

# the divider and its gate beside the cfg_clk registers, which keeps cfg_clk's own tree short; the divider
# stays on the ungated branch's tree
set cfg_gate [$block findInst u_clock.u_cfg_gate.u_icg]
set cfg_sinks [register_sinks [[$cfg_gate findITerm GCLK] getNet]]
lassign [centre_of $cfg_sinks] cfg_x cfg_y
set divider [$block findInst u_clock.divider\$_DFF_P_]
set moved [list $cfg_gate $divider]
foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend moved [$iterm getInst] }
}
set driver [$cfg_gate findITerm CLK]
while {1} {
  set source ""
  foreach iterm [[$driver getNet] getITerms] { if {[$iterm isOutputSignal]} { set source [$iterm getInst] } }
  if {$source eq "" || $source eq $divider} break
  lappend moved $source
  set driver [lindex [lmap iterm [$source getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
}
foreach inst [lsort -unique $moved] {
  if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
  place_cell $inst $cfg_x $cfg_y
}

# the divider and the inverter behind it in SLVT at twice the drive, kept from repair: at the slow
# corner the stock cells took 150 ps from the divider's clock pin to the gate's
unset_dont_touch [get_cells [$divider getName]]
$divider swapMaster [[ord::get_db] findMaster DFFHQNx2_ASAP7_75t_SL]
foreach inst $moved {
  if {[string match INVx* [[$inst getMaster] getName]]} {
    unset_dont_touch [get_cells [$inst getName]]
    $inst swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_SL]
    set_dont_touch [get_cells [$inst getName]]
  }
}

# the gate's clock input gets a driver of its own, since the other loads of that net (the cfg_clk reset
# logic) stay at the corner
set clock_net [[$cfg_gate findITerm CLK] getNet]
set others [lmap iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $cfg_gate} { $iterm getName / } else continue
}]
if {[llength $others]} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $others] -buffer_name cfg_clock_load -net_name cfg_clock_load_net
}

# the cfg_clk registers hang on a root buffer of their own at the gate, and the forwarded clock leaves
# the gate on a branch of its own: one strong buffer beside the gate drives the port on the trunk's
# layers. The registers are delayed behind their root once the wires are extracted, so that
# cfg_clk_out leaves the block well ahead of them and the AXI4-Lite master can build its own tree
set cfg_root_net [[$cfg_gate findITerm GCLK] getNet]
$cfg_root_net rename cfg_clk_root
set cfg_tree_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] cfg_clk_tree_root]
set cfg_tree_net [odb::dbNet_create $block cfg_clk_tree]
$cfg_tree_net setSigType CLOCK
foreach iterm $cfg_sinks { $iterm disconnect; $iterm connect $cfg_tree_net }
[$cfg_tree_root findITerm A] connect $cfg_root_net
[$cfg_tree_root findITerm Y] connect $cfg_tree_net
place_cell $cfg_tree_root [expr {$cfg_x + 1.0}] $cfg_y

set forwarded [$block findBTerm cfg_clk_out]
set forwarded_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] cfg_clk_out_buffer]
set forwarded_net [odb::dbNet_create $block cfg_clk_out_port]
$forwarded_net setSigType CLOCK
$forwarded disconnect
$forwarded connect $forwarded_net
[$forwarded_buffer findITerm A] connect $cfg_root_net
[$forwarded_buffer findITerm Y] connect $forwarded_net
place_cell $forwarded_buffer [expr {$cfg_x - 2.0}] $cfg_y

# the ungated branch: u_clock's own registers and the snapshot registers of u_regs stay on the port's net;
# they move to a net of their own, whose tree is built below and delayed to the gated registers' insertion
set trunk_cell BUFx12f_ASAP7_75t_R
set trunk_spacing 50.0
set port_net [[$block findBTerm core_clk] getNet]
set free_net [odb::dbNet_create $block core_clk_free]
$free_net setSigType CLOCK
set free_root [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] trunk_free]
set free_sinks {}
foreach iterm [$port_net getITerms] {
  if {![string match u_clock.g_region* [[$iterm getInst] getName]]} { lappend free_sinks $iterm }
}
lassign [centre_of $free_sinks] free_x free_y
foreach iterm $free_sinks { $iterm disconnect; $iterm connect $free_net }
[$free_root findITerm A] connect $port_net
[$free_root findITerm Y] connect $free_net
place_cell $free_root $free_x $free_y

# a chain of trunk buffers along a path of corner points, about a spacing apart, the last at the path's
# end; returns the net of the last
proc lay_chain {name input points spacing cell} {
  set block [ord::get_db_block]
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set net $input
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$length * $k / $count}]
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$along <= $piece} break
      set along [expr {$along - $piece}]
    }
    set share [expr {$piece > 0 ? $along / $piece : 0.0}]
    set x [expr {$x0 + ($x1 - $x0) * $share}]
    set y [expr {$y0 + ($y1 - $y0) * $share}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_$k]
    set output [odb::dbNet_create $block ${name}_${k}_clock]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    place_cell $buffer $x $y
    set net $output
  }
  return $net
}

# trunk root just inside the core at the entry, then a spine along the foot of the north arm: west to
# link0, east to a column west of the partitions and of host3's descriptor queue, where it forks north to
# the channel under link1 and south to the channel between link2 and link3
set entry [[$block findBTerm core_clk] getBBox]
set entry_x [microns [$entry xMin]]
set spine_y [expr {[microns [$entry yMax]] + 2.5}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] trunk_root]
set root_net [odb::dbNet_create $block trunk_root_clock]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] { $iterm disconnect; $iterm connect $root_net }
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net

# the root and the divider's buffer draw about 90 uA together (41 and 24 uW in sign-off's power of the
# release 1.1 candidate). Placed at the entry, inside the full clock control fence, they were legalized
# onto the west ends of the east arm's two top rows, whose rails start 4.7 um short of their first M5
# strap and are fed from that side alone: the static drop there was 2.1% of VDD, the die's worst. They
# stand on those two rows against that strap, the root below and the divider's buffer above; the eco
# stage later moves the divider's buffer west, to the root net's sink nearest the divider
source [file dirname $env(RESULTS)]/floorplan/plan.tcl
lassign [lrange $core_polygon end-1 end] arm_x arm_y
set strap_x {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    set left [microns [$box xMin]]
    if {$left < $arm_x || [microns [$box yMin]] > $arm_y - 0.54 || [microns [$box yMax]] < $arm_y} continue
    if {$strap_x eq {} || $left < $strap_x} { set strap_x $left }
  }
}
if {$strap_x eq {}} { error "trunk.tcl: no M5 VDD strap east of the east arm's edge at y $arm_y" }
set row_height 0.27
place_cell $root [expr {$strap_x - 0.5}] [expr {$arm_y - 2 * $row_height}]

set column_x [microns [[[$block findInst u_link2] getBBox] xMin]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [microns [$box xMax]] < $column_x && [microns [$box xMax]] > $column_x - 15.0} {
    set column_x [microns [$box xMin]]
  }
}
set column_x [expr {$column_x - 3.0}]

proc gate_site {gate} {
  list [microns [[$gate getBBox] xMin]] [microns [[$gate getBBox] yMin]]
}
lassign [gate_site [dict get $gates 0]] g0_x g0_y
lassign [gate_site [dict get $gates 1]] g1_x g1_y
lassign [gate_site [dict get $gates 2]] g2_x g2_y
lassign [gate_site [dict get $gates 3]] g3_x g3_y
set channel_y [expr {($g2_y + $g3_y) / 2.0}]

set west_end [lay_chain trunk_west $root_net [list $entry_x $spine_y $g0_x $spine_y $g0_x $g0_y] $trunk_spacing $trunk_cell]
set east_end [lay_chain trunk_east $root_net [list $entry_x $spine_y $column_x $spine_y] $trunk_spacing $trunk_cell]
set north_end [lay_chain trunk_north $east_end [list $column_x $spine_y $column_x $g1_y $g1_x $g1_y] $trunk_spacing $trunk_cell]
set south_end [lay_chain trunk_south $east_end [list $column_x $spine_y $column_x $channel_y $g2_x $channel_y] $trunk_spacing $trunk_cell]

# far gates hang on the ends of their legs; the nearer ones on the root, with delay buffers beside them
foreach region {0 1 2 3 4 5 6 7 8} {
  set gate [dict get $gates $region]
  set clock_pin [$gate findITerm CLK]
  switch $region {
    0 { set net $west_end }
    1 { set net $north_end }
    2 - 3 { set net $south_end }
    default { set net $root_net }
  }
  $clock_pin disconnect
  $clock_pin connect $net
}


# the divider leaves the ungated branch for a buffer of its own on the trunk's root: behind the branch's
# delay buffers, the divider, its gate and cfg_clk's tree put the cfg_clk registers 215 ps past the 420.
# The buffer is SLVT, since its 140 um to the divider took the clock pin's slew to 62 ps in the typical
# corner with the trunk's cell, against 60 ps allowed. Hung here it sees 160 um of wire; the eco stage
# moves it beside the root net's sink nearest the divider (eco.tcl)
set divider_pin [$divider findITerm CLK]
set divider_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] trunk_divider]
set divider_net [odb::dbNet_create $block core_clk_divider]
$divider_net setSigType CLOCK
[$divider_buffer findITerm A] connect $root_net
[$divider_buffer findITerm Y] connect $divider_net
$divider_pin disconnect
$divider_pin connect $divider_net
set_dont_touch [get_cells [$divider getName]]
place_cell $divider_buffer [expr {$strap_x - 0.5}] [expr {$arm_y - $row_height}]
