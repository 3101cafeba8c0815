# netlists and parasitics of both levels
foreach path [list $env(TOP_NETLIST) $env(TOP_SPEF) $env(PARTITION_NETLIST) $env(PARTITION_SPEF) $env(SDC)] {
  if {![file readable $path]} { error "cannot read $path" }
}
set_thread_count $env(THREADS)
foreach liberty $env(LIBERTY) { read_liberty $liberty }
read_verilog $env(TOP_NETLIST)
read_verilog $env(PARTITION_NETLIST)
link_design -hier $env(TOP)
read_spef $env(TOP_SPEF)
foreach instance $env(PARTITIONS) {
  read_spef -path $instance $env(PARTITION_SPEF)
}

# clocks propagate only once both levels have a tree
set clock_tree_built [expr {$env(TOP_TREE) && $env(PARTITION_TREE)}]
read_sdc $env(SDC)
if {$clock_tree_built} { set_propagated_clock [all_clocks] }

# exceptions inside each copy that the top's constraints cannot name
if {$env(CROSSINGS) ne ""} {
  foreach instance $env(PARTITIONS) { source $env(CROSSINGS) }
}

# clock arrival midway between early and late, so that the derates cancel
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

# clock pins of the flip-flops of a clock, macros and clock gates left out
# registers on a generated clock's source path (the cfg_clk divider), reached back from its source
# through buffers and inverters; they make the clock and are no sink of their own
proc clock_source_registers {} {
  set registers {}
  foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
  set found {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach source [get_property $clock sources] {
      set pins [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"]
      while {[llength $pins]} {
        set pins [lassign $pins pin]
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
          set cell [get_cells -of_objects $driver]
          set name [get_full_name $cell]
          if {[dict exists $registers $name]} {
            lappend found $name
            continue
          }
          set inputs [get_pins -of_objects $cell -filter "direction == input"]
          if {[llength $inputs] == 1} { lappend pins {*}$inputs }
        }
      }
    }
  }
  lsort -unique $found
}

proc flop_clock_pins {clock {pattern *}} {
  if {![info exists ::clock_source_registers]} { set ::clock_source_registers [clock_source_registers] }
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    if {[get_full_name $cell] in $::clock_source_registers} continue
    if {[string match fake* [get_property $cell ref_name]]} continue
    if {[string match $pattern [get_full_name $pin]]} { lappend pins $pin }
  }
  return $pins
}

proc mean {times} {
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
