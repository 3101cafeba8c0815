kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.02666]

[[timing.clock]]
name = ["rx_clk", "tx_clk"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.010, 0.0384]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.15]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# outline at RTL freeze: a rectangle at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 8100
