import math
import re
import sys

SITE = 0.054
ROW = 0.27
GRID = 0.54
M4_PITCH = 0.048
M5_PITCH = 0.048
MARGIN = 1.08
NOTCH_SHARE = 0.25
# the outline of release 1.1, which later releases keep: the send queues of release 1.2 raise the top's
# starting utilization from 54% to about 57% rather than move its edges
HELD_BOX = (390.42, 313.74)
HELD_NOTCH = (189.54, 160.92)
PIN_DEPTH = 0.2
# the notch counts as an obstruction to the router, so pins on its edges stand this far inside it
NOTCH_INSET = 0.1
# rows between a partition's link edge and the die edge for the buffers of its link ports; the taps' 2 um
# halo round the partition takes the first of them
PORT_STRIP = 5.4

# channels between partitions: 44 rows, inside the 12 um limit
CHANNEL = 11.88
# between the facing pin edges of a pair of staging memories, room for its host's staging logic
PIN_CHANNEL = 22.14
# rows kept under link0 in the north arm for the registers and host logic
LINK_ROOM = 40.0
# between a partition and a staging memory beside it; their obstructions must not meet
MACRO_GAP = 0.54
# rows between a staging pair and its descriptor queue, wide enough for taps
QUEUE_GAP = 14.04
# host3's descriptor queue beside u_link2, well inside the 12 um channel limit
QUEUE_TO_PARTITION = 5.94


def up(value, step=GRID):
    return math.ceil(value / step - 1e-6) * step


def down(value, step=GRID):
    return math.floor(value / step + 1e-6) * step


def on_track(value, offset, pitch):
    return round((value - offset) / pitch) * pitch + offset


# a descriptor queue's pins are 24 nm squares on M4 at its west edge; with the edge 18 nm past an M5
# track no M5 track crosses them, so the router enters them on M4 and its vias do not crowd
QUEUE_GRID = 0.048
QUEUE_OFFSET = 0.018


def on_queue_grid(value):
    return math.floor((value - QUEUE_OFFSET) / QUEUE_GRID) * QUEUE_GRID + QUEUE_OFFSET


survey_file, tcl_file, text_file = sys.argv[1:4]
macros, pins, ports = {}, {}, []
for line in open(survey_file):
    kind, *fields = line.rstrip("\n").split("\t")
    if kind == "macro":
        macros[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    elif kind == "cells":
        cell_count, cell_area = int(fields[0]), float(fields[1])
    elif kind == "pin":
        pins[fields[0]] = (float(fields[1]), float(fields[2]))
    elif kind == "port":
        ports.append(fields)

sizes = {master: (width, height) for master, width, height in macros.values()}
partition_width, partition_height = sizes["link_port"]
sram_width, sram_height = sizes["fakeram_256x128"]
queue_width, queue_height = sizes["fakeregfile_128x64"]
macro_area = sum(width * height for _, width, height in macros.values())

# outline: three partitions and two channels stacked on the east edge set the height, the staging
# memories and partitions the east arm; the box and notch are those of release 1.1, which the area at
# the planned utilization had set then, and must still hold the partitions and memories
height = up(2 * MARGIN + 3 * partition_height + 2 * CHANNEL + 2 * PORT_STRIP)
east_arm = up(2 * MARGIN + partition_width + MACRO_GAP + 4 * sram_width + 2 * PIN_CHANNEL)
north_band = 4 * sram_width + 2 * PIN_CHANNEL
width, notch_width, notch_height = HELD_BOX[0], HELD_NOTCH[0], HELD_NOTCH[1]
if abs(height - HELD_BOX[1]) > 1e-6 or abs(width - notch_width - east_arm) > 1e-6:
    sys.exit(f"plan.py: the held outline {HELD_BOX} does not fit a height of {height:.2f} um "
             f"and an east arm of {east_arm:.2f} um")
if width < 2 * MARGIN + 2 * partition_width + north_band + 2 * CHANNEL:
    sys.exit(f"plan.py: the held box of {width:.2f} um is too narrow for the north arm")
if notch_height > height - partition_height - MARGIN - LINK_ROOM:
    sys.exit(f"plan.py: the held notch of {notch_height:.2f} um leaves no room under link0")

die = [(notch_width, 0), (width, 0), (width, height), (0, height), (0, notch_height), (notch_width, notch_height)]
core = [(notch_width + MARGIN, MARGIN), (width - MARGIN, MARGIN), (width - MARGIN, height - MARGIN),
        (MARGIN, height - MARGIN), (MARGIN, notch_height + MARGIN), (notch_width + MARGIN, notch_height + MARGIN)]
core_area = (width - 2 * MARGIN) * (height - 2 * MARGIN) - notch_width * notch_height
top = height - MARGIN
right = width - MARGIN

# partitions: link0 at the north-west, link1 to link3 stacked on the east edge, link3 mirrored so
# that its core-side pins face north
# x of a partition on the M5 pitch keeps its pins on the top's tracks; y of a memory on the M4 pitch
# does the same for its pins
links = sorted(name for name, (master, _, _) in macros.items() if master == "link_port")
column_x = down(right - partition_width, M5_PITCH)
places = {}
places[links[0]] = (up(MARGIN, M5_PITCH), down(top - PORT_STRIP - partition_height, ROW), "R0")
places[links[1]] = (column_x, down(top - PORT_STRIP - partition_height, ROW), "R0")
places[links[2]] = (column_x, down(top - PORT_STRIP - 2 * partition_height - CHANNEL, ROW), "R0")
places[links[3]] = (column_x, up(MARGIN + PORT_STRIP, ROW), "MX")

# staging memories in back-to-back pairs whose pins face a shared channel of their host's logic:
# hosts 0 and 1 along the north edge east of link0, hosts 2 and 3 on the core's floor east of the notch
host_of = {}
for name, (master, _, _) in macros.items():
    found = re.search(r"host_?\\?\[?(\d)", name)
    if found:
        host_of[name] = int(found.group(1))


def memories(host, master):
    return sorted(name for name in host_of if host_of[name] == host and macros[name][0] == master)


north_x = up(places[links[0]][0] + partition_width + MACRO_GAP, SITE)
north_y = down(top - sram_height, M4_PITCH)
east_x = up(notch_width + MARGIN, SITE)
south_y = up(MARGIN, M4_PITCH)
pair_pitch = up(2 * sram_width + PIN_CHANNEL + SITE, SITE)
pair_starts = {0: (north_x, north_y), 1: (north_x + pair_pitch, north_y),
               2: (east_x, south_y), 3: (east_x + pair_pitch, south_y)}
for host, (x, y) in pair_starts.items():
    staging = memories(host, "fakeram_256x128")
    places[staging[0]] = (x, y, "MY")
    places[staging[1]] = (up(x + sram_width + PIN_CHANNEL, SITE), y, "R0")
    queue_x = on_queue_grid(x + sram_width + PIN_CHANNEL / 2 - queue_width / 2)
    if host < 2:
        queue_y = down(y - QUEUE_GAP - queue_height, M4_PITCH)
    else:
        queue_y = up(y + sram_height + QUEUE_GAP, M4_PITCH)
    if host == 3:
        # centred on its pair it would face u_link2 across 23.6 um, so it stands beside that partition,
        # level with its foot, which leaves the channel under u_link2 open
        queue_x = on_queue_grid(column_x - QUEUE_TO_PARTITION - queue_width - QUEUE_GRID)
        queue_y = up(places[links[2]][1], M4_PITCH)
    orient = "R0"
    if host == 1:
        # mirrored, pins east: the notch's inner corner pulls host1's logic east, towards the crossbar,
        # and with its pins west some 200 wires crossed over it on M6, which the router could not close
        # in the box of release 1.1 (191 violations)
        queue_x = on_queue_grid(queue_x + queue_width) - queue_width
        orient = "MY"
    for queue in memories(host, "fakeregfile_128x64"):
        places[queue] = (queue_x, queue_y, orient)

# pins: link pins beside their partitions' link edge, host streams on the notch edges, the
# configuration bus on the west edge, core_clk and its companions at the notch's inner corner
layers = {"north": ("M5", 0.012, 0.048), "east": ("M6", 0.016, 0.064), "west": ("M4", 0.012, 0.048),
          "notch_north": ("M5", 0.012, 0.048), "notch_east": ("M4", 0.012, 0.048)}
layer_width = {"M4": 0.024, "M5": 0.024, "M6": 0.032}
edge_line = {"north": height, "east": width, "west": 0.0, "notch_north": notch_height, "notch_east": notch_width}
pin_places = []
inward = {"north": -PIN_DEPTH / 2, "east": -PIN_DEPTH / 2, "west": PIN_DEPTH / 2,
          "notch_north": NOTCH_INSET + PIN_DEPTH / 2, "notch_east": NOTCH_INSET + PIN_DEPTH / 2}


def put(port, edge, along):
    layer, offset, pitch = layers[edge]
    along = on_track(along, offset, pitch)
    across = edge_line[edge] + inward[edge]
    if edge in ("north", "notch_north"):
        pin_places.append((port, layer, along, across, layer_width[layer], PIN_DEPTH))
    else:
        pin_places.append((port, layer, across, along, PIN_DEPTH, layer_width[layer]))


def spread(names, edge, first, last):
    if len(names) == 1:
        put(names[0], edge, (first + last) / 2)
        return
    step = (last - first) / (len(names) - 1)
    for index, name in enumerate(names):
        put(name, edge, first + index * step)


def bit_order(name):
    found = re.match(r"(.*?)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


by_name = {port[0]: port for port in ports}
placed = set()
for index, link in enumerate(links):
    x, y, orient = places[link]
    link_ports = [port for port in ports if port[2] == link and port[3].split("[")[0] in
                  ("rx_data", "rx_type", "tx_data", "tx_type", "rx_clk", "tx_clk")]
    link_ports.sort(key=lambda port: pins[port[3]][0])
    names = [port[0] for port in link_ports]
    side = [f"rx_rst_n{index}", f"tx_rst_n{index}"] + \
        [f"scan_in[{4 * index + chain}]" for chain in range(4)] + [f"scan_out[{4 * index + chain}]" for chain in range(4)]
    side = [name for name in side if name in by_name]
    if index < 2:
        # straight above the partition's own pins
        for port in link_ports:
            put(port[0], "north", x + pins[port[3]][0])
    if index == 0:
        # above the partition's own east end, where the port rows hold their buffers
        last = max(pins[port[3]][0] for port in link_ports)
        spread(side, "north", x + last + 3, x + partition_width - 2)
    elif index == 1:
        spread(side, "north", x - 14, x - 2)
    elif index == 2:
        spread(names, "east", y + 2, y + partition_height + CHANNEL - 2)
        spread(side, "east", y - CHANNEL + 1, y - 1)
    else:
        spread(names, "east", y + 2, y + partition_height - 10)
        spread(side, "east", y + partition_height - 9, y + partition_height - 2)
    placed.update(names + side)


def group(pattern):
    return sorted((port[0] for port in ports if re.fullmatch(pattern, port[0]) and port[0] not in placed),
                  key=bit_order)


corner_ports = group(r"core_clk|core_rst_n|scan_en|scan_in\[(16|17|18|19|20)\]|scan_out\[(16|17|18|19|20)\]")
corner_ports.remove("core_clk")
put("core_clk", "notch_north", notch_width - 2)
spread(corner_ports, "notch_north", notch_width - 14, notch_width - 4)
placed.update(corner_ports + ["core_clk"])

for host, edge, first, last in ((0, "notch_north", 4, notch_width / 2 - 4),
                                (1, "notch_north", notch_width / 2 + 4, notch_width - 18),
                                (2, "notch_east", 4, notch_height / 2 - 4),
                                (3, "notch_east", notch_height / 2 + 4, notch_height - 4)):
    names = group(rf"host{host}_in_.*|host{host}_out_ready") + group(rf"host{host}_out_(data.*|valid|first|last)")
    spread(names, edge, first, last)
    placed.update(names)

axi = group(r"s_axi_.*|cfg_clk_out")
spread(axi, "west", notch_height + 3, top - partition_height - 3)
placed.update(axi)
left_over = [port[0] for port in ports if port[0] not in placed]
if left_over:
    sys.exit(f"plan.py: no place for ports {left_over[:8]}")

# clock control fenced at the inner corner, where core_clk enters
corner_box = (notch_width - 12.0, notch_height + MARGIN, notch_width + 28.0, notch_height + MARGIN + 24.0)

with open(tcl_file, "w") as out:
    out.write("set corner_box {%s}\n" % " ".join(f"{value:.3f}" for value in corner_box))
    out.write("set die_polygon {%s}\n" % " ".join(f"{x:.3f} {y:.3f}" for x, y in die))
    out.write("set core_polygon {%s}\n" % " ".join(f"{x:.3f} {y:.3f}" for x, y in core))
    out.write("set macro_places {\n")
    for name, (x, y, orient) in sorted(places.items()):
        out.write(f"    {{{{{name}}} {x:.3f} {y:.3f} {orient}}}\n")
    out.write("}\nset pin_places {\n")
    for port, layer, x, y, pin_width, pin_height in pin_places:
        out.write(f"    {{{{{port}}} {layer} {x:.3f} {y:.3f} {pin_width:.3f} {pin_height:.3f}}}\n")
    out.write("}\n")

used = cell_area + macro_area
with open(text_file, "w") as out:
    out.write(f"cells {cell_count} area {cell_area:.0f} um2, macros and partitions {macro_area:.0f} um2\n")
    out.write(f"box {width:.2f} x {height:.2f} um, notch {notch_width:.2f} x {notch_height:.2f} um, "
              f"east arm {east_arm:.2f} um\n")
    out.write(f"die area {width * height - notch_width * notch_height:.0f} um2, core area {core_area:.0f} um2, "
              f"utilization {100 * used / core_area:.1f}% (box of release 1.1)\n")
