source flow/common/corners.tcl
read_db $env(INPUT)
set_dont_use $env(DONT_USE)
set_dont_use $env(HOLD_CELLS)
source $env(FLOW_DIR)/layers.tcl
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_checked_sdc $env(SDC_FUNC)
set results $env(RESULTS)
set block [ord::get_db_block]
source $env(FLOW_DIR)/trunk_delay.tcl

# trunk buffers, the nine gates at their sites and the ungated branch
source $env(FLOW_DIR)/trunk.tcl
detailed_placement

# sram clock pins leave their region's net while the trees are built, and are hung on them below
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::find_pin [$iterm getName /]]]} {
      lappend sram_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "clock tree: [expr {[llength $sram_pins] / 2}] sram clock pins taken off"

# trees on the host and crossbar regions, the ungated branch, cfg_clk and every clock gate that synthesis
# inferred behind them; the partitions' gates drive the partition pin alone
proc clock_gate_output {inst} {
  [$inst findITerm GCLK] getNet
}
set tree_nets {}
foreach region {4 5 6 7 8} {
  lappend tree_nets [[clock_gate_output [gate_of $region]] getName]
}
lappend tree_nets core_clk_free cfg_clk_tree
foreach inst [$block getInsts] {
  if {[string match clockgate* [$inst getName]] && [[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    lappend tree_nets [[clock_gate_output $inst] getName]
  }
}

# the trees behind the inferred gates first, so that the region trees above them are balanced against
# what those gates and their trees add; built in one go, the registers behind them came 80 to 120 ps
# after those on the region's own tree
proc driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
}
set gated_nets {}
set region_nets {}
foreach name $tree_nets {
  if {[string match clockgate* [driver_name [$block findNet $name]]]} {
    lappend gated_nets $name
  } else {
    lappend region_nets $name
  }
}
puts "clock tree: [llength $gated_nets] nets behind inferred gates, then [llength $region_nets] region nets"
foreach nets [list $gated_nets $region_nets] {
  clock_tree_synthesis -clk_nets $nets -buf_list $env(CLOCK_BUFFERS) -root_buf $env(CLOCK_ROOT_BUFFER) \
    -max_skew $env(CLOCK_MAX_SKEW) -max_slew $env(CLOCK_MAX_SLEW) -apply_ndr none -no_inverters -no_gate_clones
}

# each sram's clock pins get a buffer of their own beside them, fed from the net above the nearest leaf
# buffer of their region's tree, so that they are clocked with the registers around them
set srams {}
set sram_buffers {}
foreach {iterm net} $sram_pins { dict lappend srams [[$iterm getInst] getName] $iterm $net }
dict for {sram pins} $srams {
  lassign $pins first region_net
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach register [registers_behind $region_net BUF*] {
    set leaf [[$register getNet] getITerms]
    foreach iterm $leaf {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} continue
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "no leaf buffer near $sram" }
  set name "clkbuf_[regsub -all {[^A-Za-z0-9]+} $sram _]"
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach {iterm old} $pins { $iterm connect $net }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "clock tree: $sram clocked by $name beside [$best getName]"
  lappend sram_buffers $name
}
detailed_placement

# the trunk's delay buffers, at the gates and in front of the ungated branch
balance_trunk [lindex $env(LIBERTY) end]
detailed_placement

# the srams' clocks against their launching registers, which the trunk's delay buffers have now set;
# the load that they add to the region trees moves the regions' arrivals, so the trunk is set again
source flow/common/sram_clocks.tcl
balance_sram_clocks $sram_buffers $env(CLOCK_BUFFERS)
detailed_placement
balance_trunk [lindex $env(LIBERTY) end]
detailed_placement

# the host ports' registers towards the crossbar are clocked about 25 ps later than the rest of their
# region. Their short paths into the crossbar's inputs, clocked some 45 ps after them, had setup to spare
# (370 ps and more) but took over 400 hold buffers, while the paths into them held 38 ps of hold slack.
set crossbar_lead 25.0
foreach host {0 1 2 3} {
  set leaves {}
  foreach pin [get_pins u_host$host.u_send.to_xbar_*/CLK] {
    set name [get_full_name $pin]
    dict lappend leaves [[[$block findITerm $name] getNet] getName] $name
  }
  set leaf 0
  dict for {net pins} $leaves {
    estimate_parasitics $::trunk_estimate
    set target [expr {[slow_arrival $pins] + $crossbar_lead}]
    pad_to_arrival $pins $pins $target BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL host${host}_to_xbar_$leaf
    incr leaf
  }
}
detailed_placement
set_dont_touch $clock_gates

rule_trunk
source $env(FLOW_DIR)/scan_order.tcl

source $env(FLOW_DIR)/timing_report.tcl
top_clock_report $results/clock_tree_built.txt
write_db $results/cardston_nic_tree.odb

# port budgets follow the tree: the constraints are read again with the tree in place
set ::clock_tree_built 1
read_checked_sdc $env(SDC_FUNC)
source $env(FLOW_DIR)/repair.tcl

write_db $results/cardston_nic.odb
write_def $results/cardston_nic.def
