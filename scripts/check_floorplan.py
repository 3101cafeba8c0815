"""Holds a placed or routed link_port or cardston_nic and the flow's settings to the floorplan and scan
targets (utilisation, threshold mix, keep-outs, macro places and orientation, pin sides, routing layers,
scan chains).

usage: check_floorplan.py link_port LAYOUT.def --record floorplan.json --settings TCL... --lef LEF... [--routed]
       check_floorplan.py cardston_nic LAYOUT.def --record plan.txt --settings TCL... --chains TOP.chains
           --partition-chains PARTITION.chains --lef LEF... [--routed]
Prints each finding and exits 1 if there is any.
"""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

import layout_reader as reader

# targets of both levels
START_UTILISATION = 0.54
START_TOLERANCE = 0.01
# the top keeps the box of release 1.1, and its start rises with its cells to a cap
TOP_BOX = (390.42, 313.74)
TOP_START_MAX = 0.60
PLACED_UTILISATION_MAX = 0.70
HALO_MIN = 2.0
SLVT_MAX = 0.32
SYNCHRONIZER_FIRST_STAGE = r".*\.stage1(\\?\[.*|\$.*)?$"
RESET_SYNCHRONIZER = r".*reset_sync\..*"

# targets of the partition
PARTITION_LAYER = 5
PIN_LAYER = "M5"
M4_PITCH = 0.048
NORTH_PORTS = r"(rx|tx)_(data|type)\[\d+\]|rx_clk|tx_clk"
CHAIN_CLOCKS = {0: "rx_clk", 1: "tx_clk", 2: "core_clk", 3: "core_clk"}

# targets of the top
TOP_LAYER = 7
SUPPLY_LAYER = 9
NOTCH_SHARE = 0.25
NOTCH_TOLERANCE = 0.025
# margin and the row band of the link port buffers at a die edge, and one row of rounding
EDGE_BAND = 1.08 + 5.4 + 0.27
PIN_CHANNEL = 22.14
CHANNEL_MAX = 12.0
# core_clk enters 2 um from the inner corner; one M5 track of rounding
CORE_CLOCK_REACH = 2.0 + 0.048
PARTITIONS = {"u_link0": ("N", ("north", "west")), "u_link1": ("N", ("north", "east")),
              "u_link2": ("N", ("east",)), "u_link3": ("FS", ("east", "south"))}
LINK_EDGES = {0: "north", 1: "north", 2: "east", 3: "east"}
HOST_EDGES = {0: "notch north", 1: "notch north", 2: "notch east", 3: "notch east"}
EDGE_LAYERS = {"north": "M5", "east": "M6", "notch north": "M5", "notch east": "M4", "west": "M4"}
STAGING = "fakeram_256x128"
QUEUE = "fakeregfile_128x64"
LINK_PORTS = r"link(\d)_(rx|tx)_(data|type)\[\d+\]"
CONFIG_PORTS = r"s_axi_.*|cfg_clk_out"
HOST_PORTS = r"host(\d)_.*"
SCAN_CHAINS = 21
TOP_CHAIN_CLOCKS = ["cfg_clk", "core_clk", "core_clk", "core_clk", "core_clk"]
PARTITION_CHAIN_CLOCKS = ["core_clk", "core_clk", "rx_clk", "tx_clk"]
DIVIDER = r"u_clock\.divider\b"
# the regional gates: the clock_gate wrappers of the clock control
REGION_GATE = r"u_clock\..*\.u_icg"
OFF_CHAIN = (SYNCHRONIZER_FIRST_STAGE, RESET_SYNCHRONIZER, DIVIDER + ".*", r"u_clock\.cfg_rst_n\b.*")

findings = []


def fail(text):
    findings.append(text)
    print("FAIL", text)


def box_of(views, component):
    master, _, x, y, orient = component
    width, height = views.sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def placed_pin(views, master, orient, point):
    """A pin centre of a view, placed at the origin in the given orientation."""
    width, height = views.sizes[master]
    x, y = point
    return {"N": (x, y), "FN": (width - x, y), "S": (width - x, height - y), "FS": (x, height - y)}.get(orient)


def side_of(views, master, orient, pins):
    """The edge of a placed view that a group of its pins stands on, or None if they stand on several."""
    width, height = views.sizes[master]
    sides = set()
    for point in pins:
        if orient not in reader.DEF_ORIENTATION.values():
            return None
        x, y = placed_pin(views, master, orient, point)
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        sides.add(min(distances, key=distances.get))
    return sides.pop() if len(sides) == 1 else None


def overlap(first, second, margin=0.0):
    return (first[0] < second[2] + margin and first[2] + margin > second[0]
            and first[1] < second[3] + margin and first[3] + margin > second[1])


def standard_cells(layout, views):
    """Placed cells that are no block, with their boxes."""
    return {name: box_of(views, c) for name, c in layout.components.items()
            if c[0] in views.sizes and views.classes.get(c[0]) != "BLOCK"}


def check_views(layout, views):
    """Whether every component has a view and a place; nothing else can be judged without them."""
    missing = sorted({c[0] for c in layout.components.values() if c[0] not in views.sizes})
    if missing:
        fail(f"views: no LEF for {', '.join(missing[:5])}")
    for name in layout.unplaced[:5]:
        fail(f"component {name} is not placed")
    return not missing


def check_utilisation(layout, views, core_area):
    used = sum(views.sizes[c[0]][0] * views.sizes[c[0]][1] for c in layout.components.values()
               if c[0] in views.sizes and views.classes.get(c[0]) != "CORE SPACER")
    utilisation = used / core_area
    print(f"utilisation {utilisation:.3f} of a {core_area:.0f} um2 core, fill left out")
    if utilisation > PLACED_UTILISATION_MAX:
        fail(f"utilisation: {utilisation:.3f} as laid out, over {PLACED_UTILISATION_MAX}")


def check_threshold(layout, views):
    flavours = [c[0].rsplit("_", 1)[1] for c in layout.components.values() if "_ASAP7_75t_" in c[0]
                and views.classes.get(c[0]) not in ("CORE SPACER", "CORE WELLTAP")]
    slvt = flavours.count("SL") / max(1, len(flavours))
    print(f"SLVT on {slvt:.1%} of {len(flavours)} cells")
    if not flavours:
        fail("threshold: no standard cells")
    elif slvt > SLVT_MAX:
        fail(f"threshold: SLVT on {slvt:.1%} of {len(flavours)} cells, over {SLVT_MAX:.0%}")


def check_keep_outs(layout, views, blocks, halo):
    cells = standard_cells(layout, views)
    for name, box in sorted(blocks.items()):
        for other, other_box in cells.items():
            if overlap(box, other_box, halo - 1e-3):
                fail(f"keep-out: {other} lies within {halo} um of {name}")
                break
    print(f"keep-out: {len(cells)} cells checked against {halo} um round {len(blocks)} blocks")


def check_routing(layout, views, settings, layer_max, supply_max, routed):
    """The flow's layer settings and the layers of the wires and vias in the layout."""
    signal = [entry for entry in settings if entry[1] == "signal"]
    if not signal:
        fail("routing layers: the flow sets no signal layers")
    for path, option, low, high in settings:
        if high > layer_max or (option == "signal" and high != layer_max):
            fail(f"routing layers: {path} sets -{option} up to M{high}, the target is M{layer_max}")
    via_layers = {**views.via_layers, **layout.via_layers}
    layers = defaultdict(list)
    for layer, nets in layout.wire_layers.items():
        layers[layer] += nets
    for via, nets in layout.vias_used.items():
        if via not in via_layers:
            fail(f"routing: via {via} of net {nets[0]} is defined in no view")
        for layer in via_layers.get(via, ()):
            layers[layer] += nets
    for layer, nets in sorted(layers.items()):
        index = reader.metal(layer)
        if index is None and not re.fullmatch(r"V\d+", layer):
            fail(f"routing: net {nets[0]} uses {layer}, which is no metal layer")
        elif index is not None and index > layer_max:
            fail(f"routing: {len(nets)} nets have wires on {layer}, above M{layer_max}, {nets[0]} first")
    if routed and not layout.wire_layers:
        fail("routing: the routed layout has no wires")
    metals = sorted(reader.metal(layer) for layer in layers if reader.metal(layer))
    if metals:
        print(f"signal wires on M{metals[0]} to M{metals[-1]} in {layout.routed_nets} routed nets")
    supplies = set(layout.special_layers)
    for via in layout.special_vias:
        if via not in via_layers:
            fail(f"supply wires: via {via} is defined in no view")
        supplies |= via_layers.get(via, set())
    for layer in sorted(supplies):
        index = reader.metal(layer)
        if (index is None and not re.fullmatch(r"V\d+", layer)) or (index or 0) > supply_max:
            fail(f"supply wires on {layer}, above M{supply_max}")


def check_scan_enable(layout, net_of, loads, cells):
    reached = reader.scan_enable_nets(layout, net_of, loads)
    for instance, instance_pin in cells:
        if net_of.get((instance, instance_pin)) not in reached:
            fail(f"{instance}: {instance_pin} not on the scan_en tree")
            return
    print(f"scan_en reaches {len(cells)} scan enables")


def off_chain(name):
    return any(re.fullmatch(pattern, name) for pattern in OFF_CHAIN)


def check_partition(arguments, layout, views):
    record = json.load(open(arguments.record))
    core = record["core"]
    die = [layout.die[0][0], layout.die[0][1], layout.die[-1][0], layout.die[-1][1]]
    if len(layout.die) != 2:
        fail(f"outline: {len(layout.die)} corners given, the partition is a rectangle")

    # utilisation: cells, taps and macros over the core
    if abs(record["utilisation"] - START_UTILISATION) > START_TOLERANCE + 1e-6:
        fail(f"utilisation: the floorplan starts at {record['utilisation']:.3f}, not within "
             f"{START_TOLERANCE:.2f} of {START_UTILISATION:.2f}")
    check_utilisation(layout, views, (core[2] - core[0]) * (core[3] - core[1]))
    check_threshold(layout, views)

    # macros: flush with a core edge, pins facing the logic, a keep-out that no cell enters
    blocks = {name: c for name, c in layout.components.items() if views.classes.get(c[0]) == "BLOCK"}
    if record["halo"] < HALO_MIN:
        fail(f"keep-out: halo {record['halo']} um, under {HALO_MIN}")
    for name, component in blocks.items():
        master, status, x, y, orient = component
        box = box_of(views, component)
        if orient != reader.DEF_ORIENTATION.get(record["macros"].get(name)):
            fail(f"macro {name}: orientation {orient}, the floorplan sets {record['macros'].get(name)}")
        side = side_of(views, master, orient, reader.signal_pins(views, master).values())
        if side == "west" and abs(box[2] - core[2]) > 1e-3:
            fail(f"macro {name}: pins face west but it is not flush with the east core edge")
        if side == "east" and abs(box[0] - core[0]) > 1e-3:
            fail(f"macro {name}: pins face east but it is not flush with the west core edge")
        if side not in ("west", "east"):
            fail(f"macro {name}: pins face {side or 'several edges'}, not west or east")
        # flush to within the M4 pitch, on which the macros' pins must stand
        if abs(box[1] - core[1]) > M4_PITCH and abs(box[3] - core[3]) > M4_PITCH:
            fail(f"macro {name}: not flush with the south or north core edge")
        if status not in ("FIXED", "FIRM"):
            fail(f"macro {name}: placement status {status}")
    check_keep_outs(layout, views, {name: box_of(views, c) for name, c in blocks.items()}, record["halo"])

    # pins: link pins on the north edge, the rest on the south edge, all on M5
    for name, pin in layout.pins.items():
        if pin.layer != PIN_LAYER:
            fail(f"pin {name} on {pin.layer}, not {PIN_LAYER}")
        side = "north" if re.fullmatch(NORTH_PORTS, name) else "south"
        edge = die[3] if side == "north" else die[1]
        if pin.y is None or abs(pin.y - edge) > 1.0:
            fail(f"pin {name} is not on the {side} edge (y {pin.y if pin.y is None else round(pin.y, 2)})")

    check_routing(layout, views, reader.routing_settings(arguments.settings), PARTITION_LAYER, PARTITION_LAYER,
                  arguments.routed)

    # scan chains: from scan_in[k] through SI and QN to scan_out[k], one clock each
    net_of, loads, driver = reader.connectivity(layout, views)
    scan_flops = {name for name, c in layout.components.items() if c[0].startswith("SDF")}
    memo = {}
    on_chain = set()
    for chain, clock in CHAIN_CLOCKS.items():
        elements, error = reader.trace_chain(layout, views, net_of, loads, chain)
        flops = [name for kind, name, _ in elements if kind == "flop"]
        if not flops:
            fail(f"chain {chain}: scan_in[{chain}] reaches no scan flop")
            continue
        if error:
            fail(f"chain {chain}: {error}")
        clocks = {reader.clock_root(layout, net_of, driver, net_of.get((flop, "CLK")), None, memo) for flop in flops}
        if clocks != {clock}:
            fail(f"chain {chain}: clocked by {sorted(clocks)}, not {clock} alone")
        for flop in flops:
            if off_chain(flop):
                fail(f"chain {chain}: holds synchronizer stage {flop}")
        on_chain.update(flops)
        print(f"chain {chain}: {len(flops)} flops on {clock}")
    for flop in sorted(scan_flops - on_chain)[:10]:
        fail(f"scan flop {flop} is on no chain")

    # the scan enable reaches every scan flop and clock gate through buffers and pairs of inverters
    gates = sorted(name for name, c in layout.components.items() if c[0].startswith("ICG"))
    check_scan_enable(layout, net_of, loads, [(name, "SE") for name in sorted(scan_flops) + gates])


def read_plan_record(path):
    text = open(path).read()
    start = re.search(r"utilization ([\d.]+)% \(box of release 1.1\)", text)
    core = re.search(r"core area (\d+) um2", text)
    if not start or not core:
        raise ValueError(f"{path}: no utilization line for the box of release 1.1, or no core area line")
    return float(start.group(1)) / 100, float(core.group(1))


def l_outline(die):
    """Box and notch of an L with a south-west notch, or None."""
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    notch = (xs[0], ys[0], xs[1], ys[1])
    expected = {(xs[1], ys[0]), (xs[2], ys[0]), (xs[2], ys[2]), (xs[0], ys[2]), (xs[0], ys[1]), (xs[1], ys[1])}
    if set(die) != expected:
        return None
    return (xs[0], ys[0], xs[2], ys[2]), notch


def edges_of(box, notch):
    """Each edge of the L as a segment."""
    x0, y0, x1, y1 = box
    return {"north": ((x0, y1), (x1, y1)), "east": ((x1, y0), (x1, y1)), "south": ((notch[2], y0), (x1, y0)),
            "west": ((x0, notch[3]), (x0, y1)), "notch north": ((x0, notch[3]), (notch[2], notch[3])),
            "notch east": ((notch[2], y0), (notch[2], notch[3]))}


def distance_to(segment, x, y):
    (ax, ay), (bx, by) = segment
    nearest_x = min(max(x, min(ax, bx)), max(ax, bx))
    nearest_y = min(max(y, min(ay, by)), max(ay, by))
    return abs(x - nearest_x) + abs(y - nearest_y)


def band_distance(box, edge, outline):
    x0, y0, x1, y1 = outline
    return {"north": y1 - box[3], "east": x1 - box[2], "south": box[1] - y0, "west": box[0] - x0}[edge]


def inside_outline(box, outline, notch):
    return (box[0] >= outline[0] - 1e-3 and box[1] >= outline[1] - 1e-3 and box[2] <= outline[2] + 1e-3
            and box[3] <= outline[3] + 1e-3 and not overlap(box, notch, -1e-3))


def front_strip(box, side, depth):
    x0, y0, x1, y1 = box
    return {"west": (x0 - depth, y0, x0, y1), "east": (x1, y0, x1 + depth, y1),
            "south": (x0, y0 - depth, x1, y0), "north": (x0, y1, x1, y1 + depth)}[side]


NORMALS = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


def logic_offset(layout, views, net_of, name, side):
    """How far the cells wired to a macro's signal pins lie, on the mean of its pins, beyond its centre
    toward the given side; each pin counts once, whatever its net's fanout."""
    master = layout.components[name][0]
    box = box_of(views, layout.components[name])
    centres = []
    for pin in reader.signal_pins(views, master):
        net = net_of.get((name, pin))
        cells = [layout.components[instance] for instance, _ in layout.nets.get(net, [])
                 if instance in layout.components and instance != name
                 and views.classes.get(layout.components[instance][0]) != "BLOCK"]
        if cells:
            points = [(c[2] + views.sizes[c[0]][0] / 2, c[3] + views.sizes[c[0]][1] / 2) for c in cells]
            centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    if not centres:
        return None, 0
    x = sum(p[0] for p in centres) / len(centres) - (box[0] + box[2]) / 2
    y = sum(p[1] for p in centres) / len(centres) - (box[1] + box[3]) / 2
    normal = NORMALS[side]
    return x * normal[0] + y * normal[1], len(centres)


def check_top(arguments, layout, views):
    # outline: an L round the notch in the south-west, about a quarter of the box
    shape = l_outline(layout.die)
    if shape is None:
        fail(f"outline: {len(layout.die)} corners, not an L with a south-west notch")
        return
    outline, notch = shape
    box_area = (outline[2] - outline[0]) * (outline[3] - outline[1])
    share = (notch[2] - notch[0]) * (notch[3] - notch[1]) / box_area
    print(f"outline: L of {outline[2] - outline[0]:.2f} x {outline[3] - outline[1]:.2f} um, notch "
          f"{notch[2] - notch[0]:.2f} x {notch[3] - notch[1]:.2f} um, {share:.1%} of the box")
    if abs(share - NOTCH_SHARE) > NOTCH_TOLERANCE:
        fail(f"outline: the notch is {share:.1%} of the box, not about {NOTCH_SHARE:.0%}")
    edges = edges_of(outline, notch)

    # the box of release 1.1, and the utilisation: the floorplan's record, then cells, taps, memories and
    # partitions over the core
    box = (outline[2] - outline[0], outline[3] - outline[1])
    if abs(box[0] - TOP_BOX[0]) > 0.005 or abs(box[1] - TOP_BOX[1]) > 0.005:
        fail(f"outline: the box is {box[0]:.2f} x {box[1]:.2f} um, not the {TOP_BOX[0]} x {TOP_BOX[1]} um "
             f"of release 1.1")
    start, core_area = read_plan_record(arguments.record)
    print(f"utilisation {start:.3f} at the floorplan, in the box of release 1.1")
    if start > TOP_START_MAX:
        fail(f"utilisation: the floorplan starts at {start:.3f}, over {TOP_START_MAX}")
    check_utilisation(layout, views, core_area)
    check_threshold(layout, views)

    # partitions and memories: all placed, fixed, inside the L and clear of each other
    blocks = {name: c for name, c in layout.components.items() if views.classes.get(c[0]) == "BLOCK"}
    boxes = {name: box_of(views, c) for name, c in blocks.items()}
    partitions = sorted(name for name, c in blocks.items() if c[0] == "link_port")
    if partitions != sorted(PARTITIONS):
        fail(f"partitions: {partitions}, not {sorted(PARTITIONS)}")
    hosts = defaultdict(lambda: defaultdict(list))
    for name, (master, *_ ) in blocks.items():
        found = re.search(r"host_?\\?\[?(\d)", name)
        if master in (STAGING, QUEUE) and found:
            hosts[int(found.group(1))][master].append(name)
        elif master != "link_port":
            fail(f"macro {name} ({master}) belongs to no host port")
    for host in range(4):
        if len(hosts[host][STAGING]) != 2 or len(hosts[host][QUEUE]) != 1:
            fail(f"host {host}: {len(hosts[host][STAGING])} staging and {len(hosts[host][QUEUE])} queue memories, "
                 "not 2 and 1")
    names = sorted(blocks)
    for index, name in enumerate(names):
        if blocks[name][1] not in ("FIXED", "FIRM"):
            fail(f"macro {name}: placement status {blocks[name][1]}")
        if not inside_outline(boxes[name], outline, notch):
            fail(f"macro {name}: not inside the L")
        for other in names[index + 1:]:
            if overlap(boxes[name], boxes[other], -1e-3):
                fail(f"macro {name} overlaps {other}")
    print(f"macros: {len(partitions)} partitions and {len(blocks) - len(partitions)} memories placed")

    # partitions: each at its edges, link pins on the north edge of its view and the core-side pins on
    # the south edge, turned as the plan says, with its core-side pins facing open core
    if "link_port" not in views.sizes:
        fail("partition view: no LEF for link_port")
        return
    pins = reader.signal_pins(views, "link_port")
    link_pins = [point for pin, point in pins.items() if re.fullmatch(NORTH_PORTS, pin)]
    core_pins = [point for pin, point in pins.items() if not re.fullmatch(NORTH_PORTS, pin)]
    if side_of(views, "link_port", "N", link_pins) != "north" or side_of(views, "link_port", "N", core_pins) != "south":
        fail("partition view: link pins not all on its north edge, or core-side pins not all on its south edge")
    shapes = {shape[0] for pin_shapes in views.pin_shapes["link_port"].values() for shape in pin_shapes}
    for layer in sorted(views.obstruction_layers["link_port"] | shapes):
        if (reader.metal(layer) or 0) > PARTITION_LAYER:
            fail(f"partition view: shapes on {layer}, above M{PARTITION_LAYER}")
    for name in sorted(set(partitions) & set(PARTITIONS)):
        orient, partition_edges = PARTITIONS[name]
        if blocks[name][4] != orient:
            fail(f"partition {name}: orientation {blocks[name][4]}, the plan turns it {orient}")
        for edge in partition_edges:
            distance = band_distance(boxes[name], edge, outline)
            if distance > EDGE_BAND:
                fail(f"partition {name}: {distance:.2f} um from the {edge} edge, over {EDGE_BAND:.2f}")
        side = side_of(views, "link_port", blocks[name][4], core_pins)
        strip = front_strip(boxes[name], side, PIN_CHANNEL / 2) if side else None
        if strip is None or not inside_outline(strip, outline, notch) or any(
                overlap(strip, boxes[other], -1e-3) for other in boxes if other != name):
            fail(f"partition {name}: core-side pins face the {side} edge, which has no open core in front")
        print(f"partition {name}: {blocks[name][4]}, core-side pins facing {side}, "
              + ", ".join(f"{band_distance(boxes[name], edge, outline):.2f} um from the {edge} edge"
                          for edge in partition_edges))
    if set(PARTITIONS) <= set(partitions):
        link1, link2, link3 = (boxes[f"u_link{index}"] for index in (1, 2, 3))
        if not (link3[3] <= link2[1] and link2[3] <= link1[1]):
            fail("partitions: link2 does not stand between link1 above it and link3 below it")

    # memories: staging pairs facing each other across a pin channel, north band for hosts 0 and 1, the
    # floor of the east arm for hosts 2 and 3, queues below (0 and 1) or above (2 and 3) their pair, and
    # every memory with its pins toward open core and the logic wired to them
    net_of, loads, driver = reader.connectivity(layout, views)
    for host in range(4):
        staging = sorted(hosts[host][STAGING], key=lambda name: boxes[name][0])
        if len(staging) != 2:
            continue
        west, east = staging
        west_side = side_of(views, STAGING, blocks[west][4], reader.signal_pins(views, STAGING).values())
        east_side = side_of(views, STAGING, blocks[east][4], reader.signal_pins(views, STAGING).values())
        gap = boxes[east][0] - boxes[west][2]
        if west_side != "east" or east_side != "west":
            fail(f"host {host}: staging memories face {west_side} and {east_side}, not each other")
        if gap < PIN_CHANNEL - 1e-3:
            fail(f"host {host}: pin channel {gap:.2f} um between its staging memories, under {PIN_CHANNEL}")
        span = (boxes[west][0], min(boxes[west][1], boxes[east][1]), boxes[east][2], max(boxes[west][3], boxes[east][3]))
        if host < 2 and band_distance(span, "north", outline) > EDGE_BAND:
            fail(f"host {host}: staging memories {band_distance(span, 'north', outline):.2f} um from the north edge")
        if host >= 2 and (band_distance(span, "south", outline) > EDGE_BAND or span[0] < notch[2] - 1e-3):
            fail(f"host {host}: staging memories not on the floor of the east arm")
        if host < 2 and set(PARTITIONS) <= set(partitions) and not (
                boxes["u_link0"][2] <= span[0] and span[2] <= boxes["u_link1"][0]):
            fail(f"host {host}: staging memories not between link0 and link1")
        for queue in hosts[host][QUEUE]:
            below = boxes[queue][3] <= span[1] + 1e-3
            above = boxes[queue][1] >= span[3] - 1e-3
            beside = boxes[queue][0] < span[2] and boxes[queue][2] > span[0]
            if not beside or (host < 2 and not below) or (host >= 2 and not above):
                fail(f"host {host}: descriptor queue {queue} not {'below' if host < 2 else 'above'} its staging pair")
        print(f"host {host}: staging memories face each other across {gap:.2f} um")
    for name in sorted(name for name in blocks if blocks[name][0] in (STAGING, QUEUE)):
        master = blocks[name][0]
        side = side_of(views, master, blocks[name][4], reader.signal_pins(views, master).values())
        strip = front_strip(boxes[name], side, PIN_CHANNEL / 2) if side else None
        if strip is None or not inside_outline(strip, outline, notch) or any(
                overlap(strip, boxes[other], -1e-3) for other in boxes if other != name):
            fail(f"macro {name}: pins face the {side} edge, which has no open core in front")
            continue
        offset, wired = logic_offset(layout, views, net_of, name, side)
        if offset is None or offset <= 0:
            fail(f"macro {name}: pins face {side}, but the logic wired to them lies "
                 f"{'nowhere' if offset is None else f'{-offset:.1f} um the other way'}")
        else:
            print(f"macro {name}: {blocks[name][4]}, pins facing {side}, their logic {offset:.1f} um beyond "
                  f"its centre (wired pins: {wired})")
    halos = [float(value) for path in arguments.settings
             for value in re.findall(r"-halo_width_[xy] (\S+)", open(path).read())
             if re.fullmatch(r"[\d.]+", value)]
    if not halos:
        fail("keep-out: the flow sets no numeric halo round the blocks")
    elif min(halos) < HALO_MIN:
        fail(f"keep-out: halo {min(halos)} um, under {HALO_MIN}")
    check_keep_outs(layout, views, boxes, HALO_MIN)

    # pins: every port on an edge of the L, each group on its edge and on that edge's layer
    sides = defaultdict(list)
    for name, pin in sorted(layout.pins.items()):
        if pin.x is None:
            fail(f"pin {name} is not placed")
            continue
        distances = {edge: distance_to(segment, pin.x, pin.y) for edge, segment in edges.items()}
        edge = min(distances, key=distances.get)
        if distances[edge] > 1.0:
            fail(f"pin {name} lies {distances[edge]:.2f} um inside the outline, on no edge")
            continue
        sides[edge].append(name)
        if pin.layer != EDGE_LAYERS.get(edge):
            fail(f"pin {name} on {pin.layer}, the {edge} edge takes {EDGE_LAYERS.get(edge)}")
        link = re.fullmatch(LINK_PORTS, name)
        host = re.fullmatch(HOST_PORTS, name)
        wanted = None
        if link:
            wanted = LINK_EDGES.get(int(link.group(1)))
            partition = f"u_link{link.group(1)}"
            if partition in boxes and edge == wanted:
                low, high = (boxes[partition][0], boxes[partition][2]) if edge == "north" else \
                    (boxes[partition][1], boxes[partition][3])
                along = pin.x if edge == "north" else pin.y
                if not low - CHANNEL_MAX <= along <= high + CHANNEL_MAX:
                    fail(f"pin {name} at {along:.2f} um along the {edge} edge, not beside {partition}")
        elif host:
            wanted = HOST_EDGES.get(int(host.group(1)))
        elif re.fullmatch(CONFIG_PORTS, name):
            wanted = "west"
        elif name == "core_clk":
            reach = abs(pin.x - notch[2]) if edge == "notch north" else abs(pin.y - notch[3])
            print(f"core_clk on the {edge} edge, {reach:.2f} um from the notch's inner corner")
            if edge not in ("notch north", "notch east") or reach > CORE_CLOCK_REACH:
                fail(f"pin core_clk on the {edge} edge {reach:.2f} um from the notch's inner corner, "
                     f"over {CORE_CLOCK_REACH}")
        if wanted and edge != wanted:
            fail(f"pin {name} on the {edge} edge, not the {wanted} edge")
    for group, pattern, count in (("link", LINK_PORTS, 4), ("host", HOST_PORTS, 4)):
        found = {int(re.fullmatch(pattern, name).group(1)) for name in layout.pins if re.fullmatch(pattern, name)}
        if len(found) != count:
            fail(f"pins: {group} ports of {sorted(found)} only")
    for required in ("core_clk", "cfg_clk_out"):
        if required not in layout.pins:
            fail(f"pins: no {required}")
    print("pins: " + ", ".join(f"{len(names)} on the {edge} edge" for edge, names in sorted(sides.items())))

    check_routing(layout, views, reader.routing_settings(arguments.settings), TOP_LAYER, SUPPLY_LAYER,
                  arguments.routed)
    check_top_scan(arguments, layout, views, net_of, loads, driver)


def clock_region(layout, net_of, driver, flop, memo):
    """The regional clock gate above a flop, or 'ungated'; gates that synthesis inferred stay inside a region."""
    net, path, gates = net_of.get((flop, "CLK")), [], {}
    while net is not None and net not in memo and len(path) < 200:
        path.append(net)
        source = driver.get(net)
        master = reader.master_of(layout, source[0]) if source else ""
        if master.startswith("ICG"):
            if re.fullmatch(REGION_GATE, source[0]):
                gates[net] = source[0]
            net = net_of.get((source[0], "CLK"))
        elif master.startswith(reader.BUFFERS + reader.INVERTERS):
            net = net_of.get((source[0], "A"))
        else:
            net = None
    region = memo.get(net, "ungated")
    for visited in reversed(path):
        if region == "ungated" and visited in gates:
            region = gates[visited]
        memo[visited] = region
    return region


def check_lockups(chain, elements, layout, net_of, driver, memo):
    """A chain leaves a clock region only through a lockup latch on the clock of the flop before it."""
    previous, region, latched, lockups = None, None, False, 0
    for kind, name, _ in elements:
        if kind == "lockup":
            lockups += 1
            if previous is None or net_of.get((name, "CLK")) != net_of.get((previous, "CLK")):
                fail(f"chain {chain}: lockup latch {name} is not on the clock of the flop before it")
            latched = True
        elif kind == "flop":
            flop_region = clock_region(layout, net_of, driver, name, memo)
            if previous is not None and flop_region != region and not latched:
                fail(f"chain {chain}: leaves region {region} for {flop_region} at {name} without a lockup latch")
            previous, region, latched = name, flop_region, False
    return lockups


def check_top_scan(arguments, layout, views, net_of, loads, driver):
    """Chains of the flow's chain lists against the layout: each through one partition chain or through top
    flops of one clock, four top chains on core_clk and one on cfg_clk, every scan flop on a chain, and on a
    routed top a lockup latch wherever a chain leaves a clock region; the placed top's chains are ordered
    and latched anew at the clock stage, so the latches are not judged there."""
    listed = reader.read_chains(arguments.chains)
    partition_listed = reader.read_chains(arguments.partition_chains)
    partition_clocks = {chain: entry.clock for chain, entry in partition_listed.items()}
    if sorted(partition_clocks.values(), key=str) != PARTITION_CHAIN_CLOCKS:
        fail(f"partition chains clocked by {sorted(partition_clocks.values(), key=str)}, not {PARTITION_CHAIN_CLOCKS}")
    ports = sorted(int(re.search(r"\d+", name).group(0)) for name in layout.pins if re.fullmatch(r"scan_in\[\d+\]", name))
    if ports != list(range(SCAN_CHAINS)) or sorted(listed) != list(range(SCAN_CHAINS)):
        fail(f"scan: {len(ports)} scan_in ports and {len(listed)} listed chains, not {SCAN_CHAINS}")
    memo, regions = {}, {}
    scan_flops = {name for name, c in layout.components.items() if c[0].startswith("SDF")}
    on_chain = set()
    partition_chains = []
    top_clocks = []
    for chain in ports:
        elements, error = reader.trace_chain(layout, views, net_of, loads, chain)
        if error:
            fail(f"chain {chain}: {error}")
        entry = listed.get(chain)
        if entry is None or entry.elements != elements:
            listed_elements = entry.elements if entry else []
            missing = [element[1] for element in elements if element not in listed_elements]
            extra = [element[1] for element in listed_elements if element not in elements]
            fail(f"chain {chain}: the chain list differs from the layout ({len(listed_elements)} listed, "
                 f"{len(elements)} laid out; not listed {missing[:3]}, not laid out {extra[:3]})")
        blocks = [element for element in elements if element[0] == "block"]
        flops = [element[1] for element in elements if element[0] == "flop"]
        for flop in flops:
            if off_chain(flop):
                fail(f"chain {chain}: holds {flop}, which stays off the chains")
        on_chain.update(flops)
        if blocks:
            if flops or len(blocks) != 1:
                fail(f"chain {chain}: {len(blocks)} partition chains and {len(flops)} top flops, not one partition chain")
                continue
            _, partition, inner = blocks[0]
            inner_clock = partition_clocks.get(inner)
            clock = reader.clock_root(layout, net_of, driver, net_of.get((partition, inner_clock)), DIVIDER, memo)
            partition_chains.append((partition, inner))
            print(f"chain {chain}: {partition} chain {inner}, {inner_clock} there, {clock} at the top")
            continue
        if not flops:
            fail(f"chain {chain}: holds no scan flop")
            continue
        clocks = Counter(reader.clock_root(layout, net_of, driver, net_of.get((flop, "CLK")), DIVIDER, memo)
                         for flop in flops)
        if len(clocks) != 1:
            fail(f"chain {chain}: mixes clocks {dict(clocks)}")
        clock = clocks.most_common(1)[0][0]
        if entry and entry.clock != clock:
            fail(f"chain {chain}: listed on {entry.clock}, laid out on {clock}")
        top_clocks.append(clock)
        if not arguments.routed:
            print(f"chain {chain}: {len(flops)} top flops on {clock}, in the placement's order")
            continue
        lockups = check_lockups(chain, elements, layout, net_of, driver, regions)
        print(f"chain {chain}: {len(flops)} top flops on {clock}, {lockups} lockup latches")
    expected = sorted((name, inner) for name in PARTITIONS for inner in range(len(PARTITION_CHAIN_CLOCKS)))
    if sorted(partition_chains) != expected:
        fail(f"scan: {len(partition_chains)} chains through partitions, not each of the {len(expected)} once")
    if sorted(top_clocks) != TOP_CHAIN_CLOCKS:
        fail(f"scan: top chains on {sorted(top_clocks)}, not {TOP_CHAIN_CLOCKS}")
    for flop in sorted(scan_flops - on_chain)[:10]:
        fail(f"scan flop {flop} is on no chain")

    # the scan enable reaches every scan flop, clock gate and partition
    gates = sorted(name for name, c in layout.components.items() if c[0].startswith("ICG"))
    check_scan_enable(layout, net_of, loads, [(name, "SE") for name in sorted(scan_flops) + gates]
                      + [(name, "scan_en") for name in sorted(PARTITIONS) if name in layout.components])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("link_port", "cardston_nic"))
    parser.add_argument("layout")
    parser.add_argument("--record", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--partition-chains")
    parser.add_argument("--routed", action="store_true")
    arguments = parser.parse_args()
    if arguments.level == "cardston_nic" and not (arguments.chains and arguments.partition_chains):
        parser.error("the top needs --chains and --partition-chains")

    views = reader.read_lefs(arguments.lef)
    layout = reader.read_def(arguments.layout)
    print(f"{arguments.level}: {arguments.layout}, {len(layout.components)} components")
    if check_views(layout, views):
        check = check_partition if arguments.level == "link_port" else check_top
        check(arguments, layout, views)
    print(f"{len(findings)} findings")
    sys.exit(1 if findings else 0)


main()
