# clock-crossing FIFOs of one copy of link_port
set link [string index $instance end]
set core [get_clocks core_clk]
set rx [get_clocks rx_clk$link]
set tx [get_clocks tx_clk$link]
set fast_period [expr {min([get_property $core period], [get_property $rx period])}]

# gray coded pointers into their two stage synchronizers, which change one bit a step
set_max_delay $fast_period -ignore_clock_latency -from $rx -to [get_cells $instance/u_rx_fifo.u_write_pointer_sync.stage1*]
set_false_path -hold -from $rx -to [get_cells $instance/u_rx_fifo.u_write_pointer_sync.stage1*]
set_max_delay $fast_period -ignore_clock_latency -from $core -to [get_cells $instance/u_rx_fifo.u_read_pointer_sync.stage1*]
set_false_path -hold -from $core -to [get_cells $instance/u_rx_fifo.u_read_pointer_sync.stage1*]
set_max_delay $fast_period -ignore_clock_latency -from $core -to [get_cells $instance/u_tx_fifo.u_write_pointer_sync.stage1*]
set_false_path -hold -from $core -to [get_cells $instance/u_tx_fifo.u_write_pointer_sync.stage1*]
set_max_delay $fast_period -ignore_clock_latency -from $tx -to [get_cells $instance/u_tx_fifo.u_read_pointer_sync.stage1*]
set_false_path -hold -from $tx -to [get_cells $instance/u_tx_fifo.u_read_pointer_sync.stage1*]

# stored words are read only after their write pointer has passed the synchronizer, so they are stable
set_max_delay $fast_period -ignore_clock_latency -from [get_cells $instance/u_rx_fifo.memory*] -to $core
set_false_path -hold -from [get_cells $instance/u_rx_fifo.memory*] -to $core
set_max_delay $fast_period -ignore_clock_latency -from [get_cells $instance/u_tx_fifo.memory*] -to $tx
set_false_path -hold -from [get_cells $instance/u_tx_fifo.memory*] -to $tx
