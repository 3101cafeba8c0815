include = "signoff/cardston_nic.limits.toml"
design = "design.json"
patience = 3

# the partition's views, from its routed layout, and the top's build; a run may point at others with -D
[vars]
partition_views = "build/link_port/abstract"
top_build = "build/cardston_nic"
layout = "final"

[files]
synth = "$top_build/synth/cardston_nic.v"
def = "$top_build/$layout/cardston_nic.def"
gds = "$top_build/final/cardston_nic.gds"

[[mode]]
name = "func"
sdc = ["constraints/cardston_nic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cardston_nic_shift.sdc"]

# bump sites on the M9 straps, each rail's 50 um apart; flow/cardston_nic/grid.tcl writes this list
# for the outline of the run (grid/bump_sites.toml), and it must follow the outline
[power]
sources.VDD = [
    ["M9", 8.68, 207.88], ["M9", 8.68, 257.88], ["M9", 58.68, 207.88], ["M9", 58.68, 257.88], ["M9", 108.68, 207.88],
    ["M9", 108.68, 257.88], ["M9", 158.68, 207.88], ["M9", 158.68, 257.88], ["M9", 208.68, 32.88], ["M9", 208.68, 82.88],
    ["M9", 208.68, 132.88], ["M9", 208.68, 182.88], ["M9", 208.68, 232.88], ["M9", 258.68, 32.88], ["M9", 258.68, 82.88],
    ["M9", 258.68, 132.88], ["M9", 258.68, 182.88], ["M9", 258.68, 232.88], ["M9", 308.68, 32.88], ["M9", 308.68, 82.88],
    ["M9", 308.68, 132.88], ["M9", 308.68, 182.88], ["M9", 308.68, 232.88], ["M9", 358.68, 32.88], ["M9", 358.68, 82.88],
    ["M9", 358.68, 132.88], ["M9", 358.68, 182.88], ["M9", 358.68, 232.88],
]
sources.VSS = [
    ["M9", 6.08, 230.28], ["M9", 6.08, 280.28], ["M9", 56.08, 230.28], ["M9", 56.08, 280.28], ["M9", 106.08, 230.28],
    ["M9", 106.08, 280.28], ["M9", 156.08, 230.28], ["M9", 156.08, 280.28], ["M9", 206.08, 55.28], ["M9", 206.08, 105.28],
    ["M9", 206.08, 155.28], ["M9", 206.08, 205.28], ["M9", 206.08, 255.28], ["M9", 256.08, 55.28], ["M9", 256.08, 105.28],
    ["M9", 256.08, 155.28], ["M9", 256.08, 205.28], ["M9", 256.08, 255.28], ["M9", 306.08, 55.28], ["M9", 306.08, 105.28],
    ["M9", 306.08, 155.28], ["M9", 306.08, 205.28], ["M9", 306.08, 255.28], ["M9", 356.08, 55.28], ["M9", 356.08, 105.28],
    ["M9", 356.08, 155.28], ["M9", 356.08, 205.28], ["M9", 356.08, 255.28],
]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "link_port"
lef = "$partition_views/link_port.lef"
gds = "build/link_port/final/link_port.gds"
lib = { slow = "$partition_views/link_port_slow.lib", typical = "$partition_views/link_port_typical.lib", fast = "$partition_views/link_port_fast.lib" }

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
         "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every register is at most 16 bits wide, so the upper write data bits and their strobes have no effect"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3", "tx_rst_n0", "tx_rst_n1", "tx_rst_n2", "tx_rst_n3"]
to = ["u_link*.core_rst_n", "u_link*.rx_rst_n", "u_link*.tx_rst_n"]
reason = "raw resets passed into each link partition, whose own reset synchronizers release them in every domain; that partition's sign-off checks its synchronizers"

[[crossing]]
scheme = "other"
from = ["link_enable_core"]
to = ["u_link*.cfg_link_enable"]
reason = "the retimed link enable reaches, inside each link partition, only the reset synchronizers of both sides of its FIFOs, which that partition's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3", "tx_rst_n0", "tx_rst_n1", "tx_rst_n2", "tx_rst_n3"]
reason = "raw resets from outside, asserted at any time and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "held at 0 in functional mode and at 1 in shift mode, and changed only while the clocks are stopped"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by place after the first global placement"

# scan ports take a fifth of their chain's clock in both modes
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_pct = [0.0, 20.0]

# in shift mode the functional ports keep their functional budgets
[[timing.port]]
name = ["link*_rx_*"]
modes = ["shift"]
input_ns = [0.060, 0.575]

[[timing.port]]
name = ["link*_tx_*"]
modes = ["shift"]
output_ns = [-0.040, 0.510]

[[timing.port]]
name = ["host*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
