source flow/common/read_stage.tcl
source flow/common/route_check.tcl
source $env(FLOW_DIR)/trunk_delay.tcl
source $env(FLOW_DIR)/timing_report.tcl
set rules $env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

# the gates' arrival on the extracted trunk; the estimates that placed the delay buffers came out 10 to
# 25 ps later than extraction, so gates outside the window take more delay buffers here. An early gate
# is lifted just inside the window, not to its middle: the crossbar's, whose registers are the latest,
# took 27 ps that way and brought the skew across the hierarchy to 99 ps. Only a gate under the
# requirements' 260 ps, with 1 ps in hand, is lifted: the smallest delay buffer adds 14 ps, which
# took the crossbar's gate from 261.9 to 276.7 ps and the skew across the hierarchy to 106.4 ps
extract_parasitics -ext_model_file $rules -for_timing
set aim 270.0
set earliest 261.0
set latest 296.0
set coarse_delay BUFx2_ASAP7_75t_R
set coarse_step 24.0
set fine_delay BUFx2_ASAP7_75t_SL
set fine_step 14.0
set additions {}
foreach region {0 1 2 3 4 5 6 7 8} {
  set gate [[gate_of $region] getName]
  set arrival [slow_arrival [list $gate/GCLK]]
  set short [expr {$aim - $arrival}]
  set cells {}
  if {$arrival < $earliest} {
    for {} {$short > $coarse_step - 4.0} {set short [expr {$short - $coarse_step}]} { lappend cells $coarse_delay }
    if {$short > $fine_step / 2} { lappend cells $fine_delay }
  }
  puts [format "eco: gate %d at %.1f ps, %d delay buffers" $region $arrival [llength $cells]]
  if {[llength $cells]} { lappend additions $gate $cells }
}

# cfg_clk registers aimed at their core_clk partners, 35 ps inside cfg_clk's 420 ps insertion target
set cfg_target 385.0
set cfg_sample [register_sample [$block findNet cfg_clk_tree]]
set cfg_arrival [slow_arrival $cfg_sample cfg_clk]
puts [format "eco: cfg_clk registers at %.1f ps" $cfg_arrival]

# the divider's clock buffer moves from the trunk's root to the root net's sink nearest the divider, so
# that the root's own wire carries the divider's clock most of the way: from the root, its 160 um of
# wire to the divider took the clock pin's slew to 67.1 ps in the typical corner (sign-off's clocks
# check on the layout of commit cf94e4b), against 60 ps allowed
set divider_buffer [$block findInst trunk_divider]
set divider_pin [lindex [lmap iterm [[[$divider_buffer findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
set root_net [[$divider_buffer findITerm A] getNet]
proc place_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x) / $micron}] [expr {double($y) / $micron}]
}
lassign [place_of $divider_pin] divider_x divider_y
lassign [place_of [$divider_buffer findITerm Y]] buffer_x buffer_y
set tap {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] eq $divider_buffer} continue
  lassign [place_of $iterm] x y
  set distance [expr {abs($x - $divider_x) + abs($y - $divider_y)}]
  if {$tap eq {} || $distance < [lindex $tap 0]} { set tap [list $distance $x $y [[$iterm getInst] getName]] }
}
lassign $tap tap_distance tap_x tap_y tap_name
set buffer_distance [expr {abs($buffer_x - $divider_x) + abs($buffer_y - $divider_y)}]
set move_divider [expr {$buffer_distance > $tap_distance + 20.0}]
puts [format "eco: the divider's buffer %.1f um from the divider; beside %s, %.1f um" $buffer_distance $tap_name $tap_distance]

# the delay buffers go in front of the gates and of cfg_clk's tree; every other cell keeps its place,
# and the nets that the edit touched lose their wires and are routed again
remove_fillers
if {[llength $additions] || $cfg_arrival < $cfg_target - 5.0 || $move_divider} {
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend kept $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set gates [get_cells -quiet [dict keys $additions]]
  if {[llength $gates]} { unset_dont_touch $gates }
  global_route -start_incremental
  set touched {}
  dict for {gate cells} $additions {
    lappend touched [[$block findITerm $gate/CLK] getNet]
    foreach cell $cells {
      add_delay_buffer [list $gate/CLK] $cell eco_[regsub -all {[^A-Za-z0-9]+} $gate _]
      lappend touched [[$block findITerm $gate/CLK] getNet]
    }
  }

  # cfg_clk's registers are delayed behind their root buffer, so that cfg_clk_out leaves the block well
  # ahead of them. This is done only here, because the global routes' estimate put them about 30 ps
  # later than extraction
  set trunk_estimate extracted
  pad_to_arrival [list cfg_clk_tree_root/A] $cfg_sample $cfg_target $coarse_delay $fine_delay eco_cfg cfg_clk
  foreach inst [$block getInsts] {
    if {![string match trunk_delay_eco_cfg* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { lappend touched [$iterm getNet] }
    }
  }

  if {$move_divider} {
    set micron [$block getDbUnitsPerMicron]
    $divider_buffer setPlacementStatus PLACED
    $divider_buffer setLocation [expr {round(($tap_x + 1.0) * $micron)}] [expr {round($tap_y * $micron)}]
    lappend touched $root_net [$divider_pin getNet]
  }

  detailed_placement
  foreach inst $kept { $inst setPlacementStatus PLACED }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  if {[llength $gates]} { set_dont_touch $gates }
  rule_trunk

  detailed_route -output_drc $results/route_drc.rpt -verbose 1 -top_routing_layer M7 {*}$::eco_route_options
}

# a gate's delay buffer takes load off the trunk net that it shares with its neighbours, which then
# arrive earlier: on one rebuild gate 5 came out at 255.4 ps, from 262.6, once gates 4 and 6 had
# theirs. The gates are measured again on the new wires, and one under the window is lifted again.
extract_parasitics -ext_model_file $rules -for_timing
set lifts {}
foreach region {0 1 2 3 4 5 6 7 8} {
  set gate [[gate_of $region] getName]
  set arrival [slow_arrival [list $gate/GCLK]]
  if {$arrival < $earliest} {
    puts [format "eco: gate %d at %.1f ps on the new wires, one more delay buffer" $region $arrival]
    lappend lifts $gate [expr {$aim - $arrival > $coarse_step - 4.0 ? $coarse_delay : $fine_delay}]
  }
}
if {[llength $lifts]} {
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend kept $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set gates [get_cells [dict keys $lifts]]
  unset_dont_touch $gates
  global_route -start_incremental
  set touched {}
  dict for {gate cell} $lifts {
    lappend touched [[$block findITerm $gate/CLK] getNet]
    add_delay_buffer [list $gate/CLK] $cell eco_lift_[regsub -all {[^A-Za-z0-9]+} $gate _]
    lappend touched [[$block findITerm $gate/CLK] getNet]
  }
  detailed_placement
  foreach inst $kept { $inst setPlacementStatus PLACED }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  set_dont_touch $gates
  rule_trunk
  detailed_route -output_drc $results/route_drc.rpt -verbose 1 -top_routing_layer M7
}

# hold behind the later gates, on extracted wires, routed again where it changes anything. The port
# budgets count from the registers' mean arrival when the constraints are read, so they are read again
# on the extracted wires first: with the route stage's estimates, the host inputs were repaired to
# 10 ps and met hold by 1.8 ps once the constraints were read on the final wires
extract_parasitics -ext_model_file $rules -for_timing
read_checked_sdc $env(SDC_FUNC)

# The flat view counts the host budgets from the mean over every core_clk register, the partitions'
# too, which this view cannot see. Flat hold at the host inputs came out up to 15.8 ps under this
# view's in the rebuilds so far, so the host inputs are repaired against a budget 25 ps tighter.
set host_inputs [get_ports "host*_in_data* host*_in_valid host*_in_first host*_in_last host*_out_ready"]
set_input_delay {*}[at_mean_arrival core_clk] -min -25.0 $host_inputs
unset_case_analysis [get_ports scan_en]
unset_dont_use $env(HOLD_CELLS)

# the router's own repair on routed wires, a hook under tools/
set repair_setup_margin 0
set repair_hold_margin 10
set repair_top_layer M7
source $env(LAYOUT_ECO_REPAIR)

set_dont_use $env(HOLD_CELLS)
set_case_analysis 0 [get_ports scan_en]
read_checked_sdc $env(SDC_FUNC)

filler_placement $env(FILLERS)
check_placement -verbose
global_connect
check_supplies
check_routes $results/drc.rpt

write_db $results/cardston_nic.odb
write_def $results/cardston_nic.def
write_verilog $results/cardston_nic.v

extract_parasitics -ext_model_file $rules -for_timing
foreach region {0 1 2 3 4 5 6 7 8} {
  puts [format "eco: gate %d now at %.1f ps" $region [slow_arrival [list [[gate_of $region] getName]/GCLK]]]
}
source $env(FLOW_DIR)/constrained.tcl
check_top_constrained
top_timing_report $results/timing.txt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/hold_$corner.txt
}
top_clock_report $results/clock_tree.txt
report_design_area
