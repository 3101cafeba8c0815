import collections
import os
import re
import subprocess
import tempfile

import pya

# klayout -zz -r region_picture.py -rd def_file=... -rd out=... [-rd width=...]; macro lefs from the environment
lef_files = os.environ["LEFS"].split()
width = int(globals().get("width", 720))

BIN = 2.7
MARGIN = 8.0
PIN_DEPTH = 4.0
FONT = "DejaVu-Sans"

# unit colours, light for the unit's cells and dark for its srams and ports
colors = {
    "u_link": (0x9fb8d8, 0x4a6f9e),
    "u_xbar": (0xf3b26b, 0xb36b1e),
    "u_host0": (0xa8d5a2, 0x4f8f47),
    "u_host1": (0x8fd0c8, 0x2f8077),
    "u_host2": (0xc9b3de, 0x7a56a0),
    "u_host3": (0xeba8c4, 0xa8507a),
    "u_regs": (0xf0e07a, 0xa89420),
    "u_clock": (0xe58a7a, 0xb03a2a),
    "other": (0xdcdcdc, 0x9a9a9a),
}
NOTCH = 0xe2e2e2
CORE = 0xffffff
LINE = 0x404040

# macro sizes from their lefs
sizes = {}
for path in lef_files:
    macro = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))


# the def as statements: outline, placed instances, pins and the nets between instances
def statements(lines):
    text = []
    for line in lines:
        if line.startswith("END"):
            yield line.strip()
            continue
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


with open(def_file) as stream:
    lines = stream.readlines()
micron = 1000.0
die = []
instances = {}
pins = {}
nets = []
section = None
for statement in statements(lines):
    head = statement.split()[0] if statement else ""
    if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        section = head
    elif head == "END":
        section = None
    elif head == "UNITS":
        micron = float(statement.split()[3])
    elif head == "DIEAREA":
        values = [float(value) / micron for value in re.findall(r"-?\d+", statement)]
        die = list(zip(values[0::2], values[1::2]))
    elif section == "COMPONENTS" and head == "-":
        fields = statement.split()
        found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if found:
            instances[fields[1]] = (fields[2], float(found.group(1)) / micron, float(found.group(2)) / micron,
                                    found.group(3))
    elif section == "PINS" and head == "-":
        found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if found:
            pins[statement.split()[1]] = (float(found.group(1)) / micron, float(found.group(2)) / micron)
    elif section == "NETS" and head == "-":
        members = [name for name, pin in re.findall(r"\( (\S+) (\S+) \)", statement) if name != "PIN"]
        if 2 <= len(members) <= 40:
            nets.append(members)

if len(die) < 4 or not instances or not pins:
    raise RuntimeError(f"{def_file} has no outline, instances or pins")
missing = {master for master, _, _, _ in instances.values() if re.match(r"(fake|link_port)", master)} - set(sizes)
if missing:
    raise RuntimeError(f"no lef gives the size of {sorted(missing)}")


# units by name; the top's configuration retiming registers count with the registers
def unit_of(name):
    name = name.replace("\\", "")
    found = re.match(r"(u_link\d|u_host\d|u_xbar|u_regs|u_clock)\b", name)
    if found:
        return "u_link" if found.group(1).startswith("u_link") else found.group(1)
    if re.match(r"(link_enable|host_enable|replay_timeout|discard)_core", name):
        return "u_regs"
    return None


physical = re.compile(r"(TAPCELL|FILLER|DECAP)")
units = {name: unit_of(name) for name, (master, _, _, _) in instances.items() if not physical.match(master)}

# unnamed cells (logic, inferred clock gates, buffers) take the unit that most of their neighbours have
neighbours = collections.defaultdict(list)
for members in nets:
    for name in members:
        neighbours[name].extend(member for member in members if member != name)
for _ in range(12):
    found = {}
    for name, unit in units.items():
        if unit is None:
            votes = collections.Counter(units.get(other) for other in neighbours[name] if units.get(other))
            if votes:
                found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    units.update(found)

# each bin of the placement takes the unit with the most cells in it and its neighbours
counts = collections.defaultdict(collections.Counter)
macros = []
for name, (master, x, y, orient) in instances.items():
    if master in sizes:
        macros.append((name, master, x, y, orient))
    elif name in units:
        counts[(int(x // BIN), int(y // BIN))][units[name] or "other"] += 1

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("regions")
layers = {}


def layer_of(color):
    if color not in layers:
        layers[color] = layout.layer(len(layers) + 1, 0)
    return layers[color]


# drawing order: later layers cover earlier ones
for color in [NOTCH, CORE] + [light for light, _ in colors.values()] + [dark for _, dark in colors.values()] + [LINE]:
    layer_of(color)


def to_region(shape):
    return pya.Region(shape.to_itype(layout.dbu))


outline = pya.DPolygon([pya.DPoint(x, y) for x, y in die])
frame = outline.bbox()
core = to_region(outline)
top.shapes(layer_of(NOTCH)).insert(frame)
top.shapes(layer_of(CORE)).insert(core)

regions = collections.defaultdict(pya.Region)
for (column, row), own in counts.items():
    around = collections.Counter()
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            around.update(counts.get((column + dx, row + dy), {}))
    unit = around.most_common(1)[0][0]
    regions[unit].insert(pya.DBox(column * BIN, row * BIN, (column + 1) * BIN, (row + 1) * BIN).to_itype(layout.dbu))

# closing then opening by a bin, so that each unit reads as one shaded area
step = int(round(BIN / layout.dbu))
smallest = 6 * step * step
for unit in regions:
    shaded = regions[unit].merged().sized(step).sized(-step).sized(-step // 2).sized(step // 2) & core
    regions[unit] = pya.Region([piece for piece in shaded.each() if piece.area() >= smallest])
    top.shapes(layer_of(colors[unit][0])).insert(regions[unit])


def frame_of(box, width=0.6):
    corners = [box.p1, pya.DPoint(box.left, box.top), box.p2, pya.DPoint(box.right, box.bottom), box.p1]
    return pya.DPath(corners, width)


# partitions and srams at their places
def placed_box(master, x, y, orient):
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return pya.DBox(x, y, x + w, y + h)


labels = []
kinds = {"u_receive_staging": "receive", "u_send_staging": "send", "u_descriptor_queue": "queue"}
taken = pya.Region()
for name, master, x, y, orient in sorted(macros):
    box = placed_box(master, x, y, orient)
    unit = unit_of(name) or "other"
    top.shapes(layer_of(colors[unit][0] if master == "link_port" else colors[unit][1])).insert(box)
    top.shapes(layer_of(LINE)).insert(frame_of(box))
    taken.insert(box.to_itype(layout.dbu))
    if master == "link_port":
        labels.append((name, box.center(), 15, False, "black"))
    else:
        host = re.search(r"u_host(\d)", name).group(1)
        kind = next((kind for key, kind in kinds.items() if key in name), "sram")
        size = 11 if master == "fakeram_256x128" else 9
        labels.append((f"host{host} {kind}", box.center(), size, box.height() > box.width(), "white"))

# ports as marks outside the die edge they stand on, coloured by the unit they serve
notch_corner = min((point for point in die if 0 < point[0] < frame.right and 0 < point[1] < frame.top),
                   default=(0.0, 0.0))
entry = None
for name, (x, y) in pins.items():
    if re.match(r"(link\d|rx_clk|tx_clk|rx_rst|tx_rst)", name):
        color = colors["u_link"][1]
    elif re.match(r"host\d", name):
        color = colors["u_host" + name[4]][1]
    elif re.match(r"(s_axi|cfg_clk_out)", name):
        color = colors["u_regs"][1]
    elif name == "core_clk":
        color = colors["u_clock"][1]
        entry = pya.DPoint(x, y)
        top.shapes(layer_of(color)).insert(pya.DBox(x - 2.0, y - 2.0 * PIN_DEPTH, x + 2.0, y))
    else:
        color = colors["other"][1]
    if abs(y - frame.top) < 1:
        mark = pya.DBox(x - 0.6, frame.top, x + 0.6, frame.top + PIN_DEPTH)
    elif abs(y - frame.bottom) < 1:
        mark = pya.DBox(x - 0.6, frame.bottom - PIN_DEPTH, x + 0.6, frame.bottom)
    elif abs(x - frame.right) < 1:
        mark = pya.DBox(frame.right, y - 0.6, frame.right + PIN_DEPTH, y + 0.6)
    elif abs(x - frame.left) < 1:
        mark = pya.DBox(frame.left - PIN_DEPTH, y - 0.6, frame.left, y + 0.6)
    elif abs(y - notch_corner[1]) < 1:
        mark = pya.DBox(x - 0.6, notch_corner[1] - PIN_DEPTH, x + 0.6, notch_corner[1])
    else:
        mark = pya.DBox(notch_corner[0] - PIN_DEPTH, y - 0.6, notch_corner[0], y + 0.6)
    top.shapes(layer_of(color)).insert(mark)
top.shapes(layer_of(LINE)).insert(pya.DPath([*outline.each_point_hull(), outline.point_hull(0)], 0.8))


# a unit's name where its largest piece, clear of the macros, is widest
def label_place(region):
    free = (region - taken).merged()
    if free.is_empty():
        free = region
    largest = max(free.each(), key=lambda piece: piece.area())
    inner = pya.Region(largest)
    while True:
        smaller = inner.sized(-step)
        if smaller.is_empty():
            break
        inner = smaller
    centre = max(inner.each(), key=lambda piece: piece.area()).bbox().center()
    return pya.DPoint(centre.x * layout.dbu, centre.y * layout.dbu)


names = {"u_xbar": "crossbar", "u_host0": "host0", "u_host1": "host1", "u_host2": "host2", "u_host3": "host3",
         "u_regs": "registers"}
places = {}
for unit, text in names.items():
    if unit in regions and not regions[unit].is_empty():
        places[unit] = label_place(regions[unit])
        labels.append((text, places[unit], 14, False, "black"))
if "u_clock" in regions and not regions["u_clock"].is_empty():
    corner = regions["u_clock"].bbox().center()
    labels.append(("clock control", pya.DPoint(corner.x * layout.dbu, corner.y * layout.dbu - 6.0), 10, False, "black"))
if entry is not None:
    labels.append(("core_clk", pya.DPoint(entry.x, entry.y - 6.0), 10, False, "black"))
notch = pya.Region(frame.to_itype(layout.dbu)) - core
if not notch.is_empty():
    centre = notch.bbox().center()
    labels.append(("PCIe controller (notch)", pya.DPoint(centre.x * layout.dbu, centre.y * layout.dbu), 15, False,
                   "black"))

# the data flow: link pins into each partition, partitions and host ports to the crossbar, host ports to
# their stream pins on the notch edges, drawn both ways
def arrow(start, end, start_gap=2.0, end_gap=2.0):
    length = start.distance(end)
    if length < start_gap + end_gap + 8.0:
        return
    along = (end - start) * (1.0 / length)
    start = start + along * start_gap
    end = end - along * end_gap
    top.shapes(layer_of(LINE)).insert(pya.DPath([start + along * 4.0, end - along * 4.0], 0.8))
    for tip, direction in ((end, along), (start, -along)):
        base = tip - direction * 5.0
        side = pya.DVector(-direction.y, direction.x) * 2.0
        top.shapes(layer_of(LINE)).insert(pya.DPolygon([tip, base + side, base - side]))


if "u_xbar" in places:
    hub = places["u_xbar"]
    for name, master, x, y, orient in macros:
        if master != "link_port":
            continue
        box = placed_box(master, x, y, orient)
        mirrored = orient in ("FS", "MX")
        inner = box.top if mirrored else box.bottom
        outer = box.bottom if mirrored else box.top
        arrow(pya.DPoint(box.center().x, inner), hub, 1.0, 14.0)
        if abs(outer - frame.top) < 15:
            arrow(pya.DPoint(box.center().x, frame.top + PIN_DEPTH), pya.DPoint(box.center().x, outer - 12.0))
        else:
            arrow(pya.DPoint(frame.right + PIN_DEPTH, box.center().y), pya.DPoint(box.right - 12.0, box.center().y))
    for host in "0123":
        unit = "u_host" + host
        if unit not in places:
            continue
        arrow(places[unit], hub, 8.0, 14.0)
        stream = [point for name, point in pins.items() if name.startswith(f"host{host}_")]
        if stream:
            x = sum(point[0] for point in stream) / len(stream)
            y = sum(point[1] for point in stream) / len(stream)
            arrow(places[unit], pya.DPoint(x, y), 8.0, 1.0)

# drawn solid, each colour its own layer
view = pya.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                   ("text-visible", "false"), ("bitmap-oversampling", "2")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()
for color, index in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
area = frame.enlarged(MARGIN, MARGIN)
height = int(round(width * area.height() / area.width()))
view.zoom_box(area)

# names drawn over the picture, from micrometres to pixels
scale = width / area.width()
draw = [f"font '{FONT}'", "text-anchor middle"]
for text, point, size, vertical, fill in labels:
    x = (point.x - area.left) * scale
    y = (area.top - point.y) * scale
    draw.append("push graphic-context")
    draw.append(f"fill '{fill}' font-size {size} translate {x:.1f},{y:.1f}")
    if vertical:
        draw.append("rotate -90")
    draw.append(f"text 0,{0.36 * size:.1f} '{text}'")
    draw.append("pop graphic-context")
with tempfile.TemporaryDirectory() as folder:
    shapes = os.path.join(folder, "shapes.png")
    view.save_image(shapes, width, height)
    note = f"drawn by flow/cardston_nic/region_picture.py from {os.path.basename(def_file)}"
    subprocess.run(["convert", shapes, "-draw", "\n".join(draw), "-colors", "32", "-strip", "-define", "png:include-chunk=tEXt",
                    "-set", "comment", note, out],
                   check=True)
print(f"region_picture: {out} from {def_file}, {len(instances)} instances, "
      f"{sum(1 for unit in units.values() if unit is None)} cells without a unit")
