kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.02666]

[[timing.clock]]
name = ["cfg_clk", "cfg_clk_out"]
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.010, 0.05333]

[[timing.clock]]
name = ["rx_clk*", "tx_clk*"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.010, 0.0384]

[[timing.clock]]
name = ["cfg_clk", "cfg_clk_out"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.30]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.15]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["link*_rx_*"]
modes = ["func"]
input_ns = [0.060, 0.575]

[[timing.port]]
name = ["link*_tx_*"]
modes = ["func"]
output_ns = [-0.040, 0.510]

[[timing.port]]
name = ["host*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[goal]]
figure = "bench_host_packet_cycles"
max = 9.0

[[goal]]
figure = "bench_link_packet_cycles"
max = 8.0

[[goal]]
figure = "bench_hop_latency_cycles"
max = 24.0

# the host mix with link-to-host traffic: every port at its rate while host outputs carry link packets too
[[goal]]
figure = "bench_mix_host_packet_cycles"
max = 9.0

[[goal]]
figure = "bench_mix_link_packet_cycles"
max = 8.0

# outline at RTL freeze: the L's bounding box, with the partitions and the core at the planned utilization
[[goal]]
figure = "die_area_um2"
max = 123000
