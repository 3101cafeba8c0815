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
