"""Writes the floorplan of link_port as Tcl for the router: outline, SRAMs and pins."""
import json
import math
import re
import sys

inventory_path, tcl_path, record_path = sys.argv[1:4]
with open(inventory_path) as handle:
    inventory = json.load(handle)

site = inventory["site"]
row = site["height"]
site_width = site["width"]


def up(value, step):
    return math.ceil(round(value / step, 6)) * step


def down(value, step):
    return math.floor(round(value / step, 6)) * step


# outline: cells, taps and macros fill 54% of the core at the start, counted after the scan swap,
# and the tallest sram sets the height
utilisation = 0.54
macros = {macro["master"]: macro for macro in inventory["macros"]}
store = macros["fakeram_256x128"]
queue = macros["fakeregfile_128x64"]
macro_area = sum(macro["width"] * macro["height"] for macro in inventory["macros"])
# a band of rows above the store carries its M5 straps over to the rails, since M6 is the top's
band = 6.0
core_height = up(store["height"] + band, row)
# taps every 25 um of each row and one at each row end, one site pair wide
tap_area = 2 * site_width * row
tap_spacing = 25.0
rows = round(core_height / row)
# x on the common grid of the site and the M5 tracks
x_grid = 0.432
content = inventory["cell_area"] + inventory["scan_area"] + macro_area
core_width = up(content / utilisation / core_height, x_grid)
for _ in range(5):
    taps = rows * (core_width / tap_spacing + 2) * tap_area
    core_width = up((content + taps) / utilisation / core_height, x_grid)

# the top's box of release 1.1 is planned round a partition of this core width, so the core keeps it
# while the start stays within a point of the target; past that the plan of the top must change
held_width = 84.672
taps = rows * (held_width / tap_spacing + 2) * tap_area
start = (content + taps) / (held_width * core_height)
assert abs(start - utilisation) <= 0.01, f"held core width {held_width} um starts at {start:.3f}"
core_width = held_width
margin = 4 * row
core = (margin, margin, margin + core_width, margin + core_height)
die = (0.0, 0.0, core[2] + margin, core[3] + margin)

# keep-out round each sram: rows stop this far from it, which leaves its pins a channel
halo = 8 * row

# the kit's srams have every pin on the west edge when unturned
for macro in (store, queue):
    assert macro["pins_min_x"] == macro["pins_max_x"] == 0.0, f"{macro['name']}: pins not all on the west edge"

# link words enter and leave on the north edge, crossbar words on the south edge; the receive
# queue sits in the south-west corner below the receive logic, the replay store along the east
# edge beside the transmit logic, each with its pin edge towards the logic
# the srams' M4 pins sit 0.012 um past a multiple of the M4 pitch, as the M4 tracks do, so the
# macros stand on that pitch just above the core's south edge; off it the router finds no pin
m4_pitch = 0.048
# replay store on the east edge, pins west
store_x = core[2] - store["width"]
store_y = up(core[1], m4_pitch)
# receive queue in the south-west corner, mirrored so that its pins face east
queue_x = core[0]
queue_y = up(core[1], m4_pitch)

lines = []
lines.append(f"initialize_floorplan -die_area {{{die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}}} "
             f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}} -site {site['name']}")
lines.append("source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl")
lines.append("")
lines.append(f"place_macro -macro_name {{{store['name']}}} -location {{{store_x:.3f} {store_y:.3f}}} -orientation R0 -exact")
lines.append(f"place_macro -macro_name {{{queue['name']}}} -location {{{queue_x:.3f} {queue_y:.3f}}} -orientation MY -exact")
lines.append(f"set macro_halo {halo:.3f}")
lines.append("")

# pins on M5 tracks, on the north and south edges only
pin_layer = "M5"
track_offset = 0.012
track_pitch = 0.048
pin_length = 0.192
ports = [port["name"] for port in inventory["ports"]]


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def group(pattern):
    chosen = sorted((name for name in ports if re.fullmatch(pattern, name)), key=bit_order)
    assert chosen, f"no port matches {pattern}"
    return chosen


def spread(names, left, right, y):
    """Evenly over [left, right], each pin on a track."""
    step = down((right - left) / len(names), track_pitch)
    assert step >= 2 * track_pitch, f"{len(names)} pins do not fit between {left:.1f} and {right:.1f}"
    x = up(left - track_offset, track_pitch) + track_offset + step / 2
    for name in names:
        x_on_track = down(x - track_offset, track_pitch) + track_offset
        lines.append(f"place_pin -pin_name {{{name}}} -layer {pin_layer} -location {{{x_on_track:.3f} {y:.3f}}} "
                     f"-pin_size {{0.024 {pin_length:.3f}}}")
        x += step


north = die[3] - pin_length / 2
south = die[1] + pin_length / 2
middle = (core[0] + store_x) / 2
logic_left = core[0] + queue["width"] + halo
logic_right = store_x - halo

# north edge: receive over the west half, transmit over the east half, clear of the store. Each link
# clock enters in the middle of its own words: from the south edge, rx_clk crossed the partition while
# its data entered at the port, which cost the top hold buffers on every receive bit
def around_clock(names, clock):
    return names[:len(names) // 2] + [clock] + names[len(names) // 2:]


receive = around_clock(group(r"rx_(data|type)\[\d+\]"), "rx_clk")
transmit = around_clock(group(r"tx_(data|type)\[\d+\]"), "tx_clk")
spread(receive, core[0], middle, north)
spread(transmit, middle, logic_right, north)

# south edge, west to east: to the crossbar beside the queue, control in the middle, from the crossbar beside the store
controls = group(r"(stat_.*|cfg_.*|core_clk|.*_rst_n|scan_.*)")
to_xbar = group(r"to_xbar_.*")
from_xbar = group(r"from_xbar_.*")
width = logic_right - logic_left
share = width / (len(to_xbar) + len(controls) + len(from_xbar))
first = logic_left + share * len(to_xbar)
second = first + share * len(controls)
spread(to_xbar, logic_left, first, south)
spread(controls, first, second, south)
spread(from_xbar, second, logic_right, south)

placed = len(receive) + len(transmit) + len(controls) + len(to_xbar) + len(from_xbar)
assert placed == len(ports), f"{len(ports) - placed} ports have no side"

# settings that the floorplan check holds to its targets
record = {
    "utilisation": round(start, 4), "halo": halo, "pin_layer": pin_layer,
    "core": core, "die": die,
    "macros": {store["name"]: "R0", queue["name"]: "MY"},
}
with open(tcl_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(record_path, "w") as handle:
    json.dump(record, handle, indent=1)
print(f"core {core_width:.2f} x {core_height:.2f} um at a start of {start:.3f}, cells {inventory['cell_area']:.0f} um2, macros {macro_area:.0f} um2")
