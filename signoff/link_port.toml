include = "signoff/link_port.limits.toml"
design = "designs/link_port.json"

[files]
synth = "build/link_port/synth/link_port.v"
def = "build/link_port/final/link_port.def"
gds = "build/link_port/final/link_port.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the kit's register file model has other ports than its views
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/link_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_port_shift.sdc"]

[[timing.port]]
name = ["rx_data*", "rx_type*"]
modes = ["func"]
input_ns = [0.060, 0.575]

[[timing.port]]
name = ["tx_data*", "tx_type*"]
modes = ["func"]
output_ns = [-0.040, 0.510]

[[timing.port]]
name = ["to_xbar_*", "from_xbar_*", "cfg_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.5333]
output_ns = [0.0, 0.5333]

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]"]
modes = ["func"]
input_ns = [0.0, 0.768]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]"]
modes = ["func"]
output_ns = [0.0, 0.768]

[[timing.port]]
name = ["scan_in[2]", "scan_in[3]"]
modes = ["func"]
input_ns = [0.0, 0.5333]

[[timing.port]]
name = ["scan_out[2]", "scan_out[3]"]
modes = ["func"]
output_ns = [0.0, 0.5333]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray", "u_tx_fifo.write_gray", "u_tx_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing a step, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.memory", "u_tx_fifo.memory"]
to = ["u_rx_fifo.read_data", "u_tx_fifo.read_data"]
reason = "FIFO words are read only after the write pointer that covers them has passed the read side's synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "raw resets, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["cfg_link_enable"]
modes = ["func"]
reason = "the link enable holds both FIFOs in reset through the reset synchronizers of their link-side domains"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after the first global placement and ordered along the clock tree after the tree is built"

[[fault]]
patch = "tests/faults/whole_packet_start.patch"
fails = "bench:run/test=partner_faults,link_behind_host"

[[fault]]
patch = "tests/faults/cut_packet_waits.patch"
fails = "bench:run/test=link_resets,link_to_host"

[[fault]]
patch = "tests/faults/lost_bad_mark.patch"
fails = "bench:run/test=link_resets,link_to_host"
