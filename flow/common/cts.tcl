source flow/common/corners.tcl
read_db $env(PLACED)
set_dont_use $env(DONT_USE)
set_dont_use $env(HOLD_CELLS)
source $env(FLOW_DIR)/layers.tcl
source $env(PLATFORM_DIR)/setRC.tcl
read_checked_sdc $env(SDC_FUNC)
set results $env(RESULTS)
set block [ord::get_db_block]

# sram clock pins leave the clock net while the tree is built, so that the builder puts them on
# no tree of their own; they are hung on the register tree below
set sram_clocks {}
set sram_ports {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![sta::is_clock [sta::find_pin [$iterm getName /]]]} continue
    dict lappend sram_clocks [$inst getName] $iterm
    dict set sram_ports [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "clock tree: clock pins of [dict size $sram_clocks] srams taken off"

clock_tree_synthesis -buf_list $env(CLOCK_BUFFERS) -root_buf $env(CLOCK_ROOT_BUFFER) \
  -max_skew $env(CLOCK_MAX_SKEW) -max_slew $env(CLOCK_MAX_SLEW) -apply_ndr none -no_inverters

# a leaf net of the tree reaches its clock port through tree buffers alone, never through a gate
proc ungated_leaf {net port} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return [expr {[$net getName] eq $port}] }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
}

set sram_buffers {}
# each sram gets a buffer of its own beside its clock pins, driven from the net above the
# nearest ungated leaf, so that it is clocked with the registers around it
dict for {sram iterms} $sram_clocks {
  set port [dict get $sram_ports $sram]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} { set driver $net_iterm }
      if {[string match *DF* [[[$net_iterm getInst] getMaster] getName]]} { incr registers }
    }
    if {$driver eq "" || !$registers || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {![ungated_leaf $net $port]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no ungated leaf of $port near $sram" }
  set name [string map {. _} $sram]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $iterms { $pin connect $net }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "clock tree: $sram clocked by [$buffer getName], beside [$best getName] on [[[$best findITerm A] getNet] getName]"
  lappend sram_buffers [$buffer getName]
}
detailed_placement
source $env(FLOW_DIR)/scan_order.tcl

source flow/common/sram_clocks.tcl
balance_sram_clocks $sram_buffers $env(CLOCK_BUFFERS)
detailed_placement

# port budgets follow the tree: the constraints are read again with the tree in place
set ::clock_tree_built 1
read_checked_sdc $env(SDC_FUNC)
estimate_parasitics -placement
set env(CLOCK_REPORT) $results/clock_tree_built.txt
file delete $env(CLOCK_REPORT)
source flow/common/clock_report.tcl

source $env(FLOW_DIR)/repair_modes.tcl

repair_design {*}$env(LAYOUT_REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
unset_dont_use $env(HOLD_CELLS)
repair_timing -hold -setup_margin $env(SETUP_MARGIN) -hold_margin $env(HOLD_MARGIN) \
  {*}$env(LAYOUT_REPAIR_HOLD_ARGS)
set_dont_use $env(HOLD_CELLS)
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
check_constrained
set env(REPORT) $results/timing.txt
source flow/common/timing_report.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/hold_$corner.txt
}
set env(CLOCK_REPORT) $results/clock_tree.txt
file delete $env(CLOCK_REPORT)
source flow/common/clock_report.tcl
report_design_area

write_db $results/$env(DESIGN).odb
write_def $results/$env(DESIGN).def
