set_thread_count $env(THREADS)
foreach lef $env(LEFS) { read_lef $lef }
foreach liberty $env(LIBERTY) { read_liberty $liberty }
read_verilog $env(NETLIST)
link_design $env(TOP)
