"""Holds a placed link_port and the flow's settings to the floorplan and scan targets
(utilisation, threshold mix, keep-outs, macro orientation, pin sides, routing layers, scan chains).

usage: check_floorplan.py PLACED.def FLOORPLAN.json LAYERS.tcl LEF...
Prints each finding and exits 1 if there is any.
"""
import json
import re
import sys
from collections import defaultdict

# targets
START_UTILISATION = 0.54
PLACED_UTILISATION_MAX = 0.70
HALO_MIN = 2.0
SLVT_MAX = 0.32
TOP_LAYER = 5
PIN_LAYER = "M5"
M4_PITCH = 0.048
NORTH_PORTS = r"(rx|tx)_(data|type)\[\d+\]"
CHAIN_CLOCKS = {0: "rx_clk", 1: "tx_clk", 2: "core_clk", 3: "core_clk"}
SYNCHRONIZER_FIRST_STAGE = r".*\.stage1(\\?\[.*|\$.*)?$"
RESET_SYNCHRONIZER = r".*reset_sync\..*"

DEF_ORIENTATION = {"R0": "N", "MY": "FN", "R180": "S", "MX": "FS"}

def_path, record_path, layers_path, *lef_paths = sys.argv[1:]
findings = []


def fail(text):
    findings.append(text)
    print("FAIL", text)


# views: size of every cell, and the x of the signal pins of blocks
sizes, pin_x, classes = {}, defaultdict(list), {}
for lef_path in lef_paths:
    macro = pin = None
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "CLASS" and macro and macro not in classes:
            classes[macro] = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND;", "GROUND", "POWER;"):
            pin = None
        elif words[0] == "RECT" and pin and classes.get(macro) == "BLOCK":
            pin_x[macro].append(float(words[1]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None

# layout: die, rows, components, pins and nets of the DEF
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = {}
for name, master, status, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    components[name] = (master, status, float(x) / units, float(y) / units, orient)
pins = {}
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
for block in pins_section.split("\n    - ")[0:]:
    match = re.search(r"(\S+) \+ NET", block)
    layer = re.search(r"\+ LAYER (\S+)", block)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    if match and layer and place and not re.search(r"\+ USE (POWER|GROUND)", block):
        pins[match.group(1).lstrip("- ").strip()] = (layer.group(1), float(place.group(1)) / units, float(place.group(2)) / units)
nets = {}
nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
for block in nets_section.split(";\n"):
    match = re.match(r"\s*- (\S+)", block)
    if match:
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", block)
special_layers = set(re.findall(r"^\s+(?:\+ (?:ROUTED|SHAPE \S+)|NEW) (M\d+)", text, re.M))

with open(record_path) as handle:
    record = json.load(handle)
core = record["core"]

# utilisation: cells, taps and macros over the core
if abs(record["utilisation"] - START_UTILISATION) > 1e-6:
    fail(f"utilisation: the floorplan starts at {record['utilisation']:.2f}, not {START_UTILISATION:.2f}")
core_area = (core[2] - core[0]) * (core[3] - core[1])
used = sum(sizes[master][0] * sizes[master][1] for master, *_ in components.values() if master in sizes)
utilisation = used / core_area
print(f"utilisation {utilisation:.3f} of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core")
if utilisation > PLACED_UTILISATION_MAX:
    fail(f"utilisation: {utilisation:.3f} after placement, over {PLACED_UTILISATION_MAX}")

# threshold flavours: SLVT on at most 32% of the standard cells
flavours = [master.rsplit("_", 1)[1] for master, *_ in components.values() if "_ASAP7_75t_" in master]
slvt = flavours.count("SL") / max(1, len(flavours))
print(f"SLVT on {slvt:.1%} of {len(flavours)} cells")
if slvt > SLVT_MAX:
    fail(f"threshold: SLVT on {slvt:.1%} of the cells, over {SLVT_MAX:.0%}")

# macros: flush with a core edge, pins facing the logic, a keep-out that no cell enters
blocks = {name: c for name, c in components.items() if classes.get(c[0]) == "BLOCK"}
if record["halo"] < HALO_MIN:
    fail(f"keep-out: halo {record['halo']} um, under {HALO_MIN}")
for name, (master, status, x, y, orient) in blocks.items():
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = (x, y, x + width, y + height)
    if orient != DEF_ORIENTATION[record["macros"].get(name)]:
        fail(f"macro {name}: orientation {orient}, the floorplan sets {record['macros'].get(name)}")
    pins_west = max(pin_x[master]) < sizes[master][0] / 2
    faces_west = pins_west != (orient in ("FN", "S"))
    if faces_west and abs(box[2] - core[2]) > 1e-3:
        fail(f"macro {name}: pins face west but it is not flush with the east core edge")
    if not faces_west and abs(box[0] - core[0]) > 1e-3:
        fail(f"macro {name}: pins face east but it is not flush with the west core edge")
    # flush to within the M4 pitch, on which the macros' pins must stand
    if abs(box[1] - core[1]) > M4_PITCH and abs(box[3] - core[3]) > M4_PITCH:
        fail(f"macro {name}: not flush with the south or north core edge")
    if status not in ("FIXED", "FIRM"):
        fail(f"macro {name}: placement status {status}")
    halo = record["halo"] - 1e-3
    for other, (other_master, _, ox, oy, _) in components.items():
        if other in blocks or other_master not in sizes:
            continue
        ow, oh = sizes[other_master]
        if ox < box[2] + halo and ox + ow > box[0] - halo and oy < box[3] + halo and oy + oh > box[1] - halo:
            fail(f"keep-out: {other} lies within {record['halo']} um of {name}")
            break

# pins: link pins on the north edge, the rest on the south edge, all on M5
for name, (layer, x, y) in pins.items():
    if layer != PIN_LAYER:
        fail(f"pin {name} on {layer}, not {PIN_LAYER}")
    side = "north" if re.fullmatch(NORTH_PORTS, name) else "south"
    edge = die[3] if side == "north" else die[1]
    if abs(y - edge) > 1.0:
        fail(f"pin {name} is not on the {side} edge (y {y:.2f})")

# routing layers: the flow's setting and the supply wires stay at or below M5
for layer in re.findall(r"M(\d+)", open(layers_path).read()):
    if int(layer) > TOP_LAYER:
        fail(f"routing layers: the flow allows M{layer}")
for layer in special_layers:
    if int(layer[1:]) > TOP_LAYER:
        fail(f"supply wires on {layer}")

# scan chains: from scan_in[k] through SI and QN to scan_out[k], one clock each
loads = defaultdict(list)
net_of = {}
for net, connections in nets.items():
    for instance, pin in connections:
        net_of[(instance, pin)] = net
        if instance == "PIN":
            continue
        if pin not in ("QN", "Q", "Y", "L", "H"):
            loads[net].append((instance, pin))
scan_flops = {name for name, c in components.items() if c[0].startswith("SDF")}
gate_of = {net_of.get((name, "GCLK")): name for name, c in components.items() if c[0].startswith("ICG")}


def clock_port(net):
    """The clock net at the port, through clock gates."""
    while net in gate_of:
        net = net_of.get((gate_of[net], "CLK"))
    return net


clock_of = {flop: clock_port(net_of.get((flop, "CLK"))) for flop in scan_flops}
def through_repeaters(net):
    """The nets that a net reaches through buffers and inverters, itself first."""
    found, frontier = [], [net]
    while frontier:
        net = frontier.pop(0)
        if net is None or net in found:
            continue
        found.append(net)
        for instance, pin in loads.get(net, []):
            if components.get(instance, ("",))[0].startswith(("BUF", "HB", "INV")):
                frontier.append(net_of.get((instance, "Y")))
    return found


on_chain = set()
for chain, clock in CHAIN_CLOCKS.items():
    reach = through_repeaters(net_of.get(("PIN", f"scan_in[{chain}]")))
    flops = []
    while True:
        following = [i for net in reach for i, p in loads.get(net, []) if p == "SI"]
        if not following or following[0] in flops:
            break
        flops.append(following[0])
        reach = through_repeaters(net_of.get((following[0], "QN")))
    if not flops:
        fail(f"chain {chain}: scan_in[{chain}] reaches no scan flop")
        continue
    if net_of.get(("PIN", f"scan_out[{chain}]")) not in reach:
        fail(f"chain {chain}: does not end at scan_out[{chain}]")
    clocks = {clock_of[flop] for flop in flops}
    if clocks != {clock}:
        fail(f"chain {chain}: clocked by {sorted(c or '?' for c in clocks)}, not {clock} alone")
    for flop in flops:
        if re.fullmatch(SYNCHRONIZER_FIRST_STAGE, flop) or re.fullmatch(RESET_SYNCHRONIZER, flop):
            fail(f"chain {chain}: holds synchronizer stage {flop}")
    on_chain.update(flops)
    print(f"chain {chain}: {len(flops)} flops on {clock}")
for flop in sorted(scan_flops - on_chain)[:10]:
    fail(f"scan flop {flop} is on no chain")

# the scan enable reaches every scan flop and clock gate through buffers and pairs of inverters
reached, frontier = set(), [(net_of.get(("PIN", "scan_en")), False)]
while frontier:
    net, inverted = frontier.pop()
    if net is None or (net, inverted) in reached:
        continue
    reached.add((net, inverted))
    for instance, pin in loads.get(net, []):
        master = components.get(instance, ("",))[0]
        if master.startswith(("BUF", "HB", "INV")):
            frontier.append((net_of.get((instance, "Y")), inverted != master.startswith("INV")))
reached = {net for net, inverted in reached if not inverted}
for flop in sorted(scan_flops) + sorted(gate_of.values()):
    if net_of.get((flop, "SE")) not in reached:
        fail(f"{flop}: SE not on the scan_en tree")
        break

print(f"{len(findings)} findings")
sys.exit(1 if findings else 0)
