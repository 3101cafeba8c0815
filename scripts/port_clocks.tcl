source scripts/flat_design.tcl
if {!$clock_tree_built} { error "port clocks need the clock trees of both levels" }
set report [open $env(REPORT) a]
set corner $env(CORNER)

# register clock pins of each clock by cell name, kept for the port groups below
set sinks {}
proc sinks_of {clock} {
  global sinks
  if {![dict exists $sinks $clock]} {
    set found {}
    foreach pin [flop_clock_pins $clock] { dict set found [get_full_name [get_cells -of_objects $pin]] $pin }
    dict set sinks $clock $found
  }
  dict get $sinks $clock
}

# clock pins of the registers of a clock that the ports feed or are fed from
proc port_registers {pattern clock} {
  set clock_pins [sinks_of $clock]
  set pins {}
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  if {[llength $inputs]} { lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat] }
  if {[llength $outputs]} { lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat] }
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pins $name]} { dict set found $name [dict get $clock_pins $name] }
  }
  if {![dict size $found]} { error "no $clock register on the paths of $pattern" }
  dict values $found
}

proc line {clock what times} {
  global report corner
  puts $report [format "%-10s %-42s %-8s %6d %8.1f %8.1f %8.1f" $clock $what $corner [llength $times] \
    [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc arrivals {pins} {
  lmap pin $pins { arrival $pin }
}

# host streams, each against core_clk at its own registers and at all of the top's
foreach host {0 1 2 3} {
  line core_clk "host$host port registers" [arrivals [port_registers host${host}_* core_clk]]
}
set top_pins [lmap {name pin} [sinks_of core_clk] { if {[string match u_link* $name]} continue; set pin }]
line core_clk "top registers" [arrivals $top_pins]

# configuration bus and its forwarded clock; the master's own tree takes the difference, which must hold a
# tree the size of one of the block's regions at the slow corner and its share at the fast
set axi [arrivals [port_registers s_axi_* cfg_clk]]
line cfg_clk "AXI4-Lite port registers" $axi
set forwarded [arrival [sta::get_port_pin [get_ports cfg_clk_out]]]
line cfg_clk "cfg_clk_out port" [list $forwarded]
set budget [expr {[mean $axi] - $forwarded}]
line cfg_clk "AXI4-Lite master's insertion" [list $budget]
set least [dict get {slow 100.0 typical {} fast 50.0} $corner]
if {$least ne ""} {
  set verdict [expr {$budget >= $least ? "pass" : "FAIL"}]
  puts $report [format "%-10s %-42s %-8s %s, at least %.0f ps: %s" cfg_clk "AXI4-Lite master's insertion" $corner \
    [format "%.1f ps" $budget] $least $verdict]
}

# link clocks at their port registers and at every register inside the partition
foreach link {0 1 2 3} {
  line rx_clk$link "link$link receive port registers" [arrivals [port_registers link${link}_rx_* rx_clk$link]]
  line rx_clk$link "all registers" [arrivals [flop_clock_pins rx_clk$link]]
  line tx_clk$link "link$link transmit port registers" [arrivals [port_registers link${link}_tx_* tx_clk$link]]
  line tx_clk$link "all registers" [arrivals [flop_clock_pins tx_clk$link]]
}
close $report
if {$least ne "" && $budget < $least} { exit 1 }
