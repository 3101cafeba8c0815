import re
from collections import defaultdict
from types import SimpleNamespace

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
LOCKUPS = ("DLL",)
# directions of the few pins that a layout without views must still resolve
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "H", "L")

# def orientation of each rotation name that the flow scripts use
DEF_ORIENTATION = {"R0": "N", "MY": "FN", "R180": "S", "MX": "FS"}


def read_lefs(paths):
    """Sizes, classes, pin directions and shapes, obstruction and via layers of every view."""
    views = SimpleNamespace(sizes={}, classes={}, directions=defaultdict(dict), pin_shapes=defaultdict(dict),
                            uses=defaultdict(dict), obstruction_layers=defaultdict(set), via_layers={})
    for path in paths:
        macro = pin = via = None
        layer = None
        obstruction = False
        for line in open(path):
            stripped = line.lstrip()
            # shapes of standard cells are never read, and they are most of a cell library
            if stripped.startswith("RECT") and not (pin and views.classes.get(macro) == "BLOCK"):
                continue
            words = stripped.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro, pin, obstruction = words[1], None, False
            elif keyword == "VIA" and macro is None:
                via = words[1]
                views.via_layers[via] = set()
            elif keyword == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == via:
                    via = None
            elif keyword == "END" and obstruction:
                obstruction = False
            elif macro is None and via is not None and keyword == "LAYER":
                views.via_layers[via].add(words[1])
            elif macro is None:
                continue
            elif keyword == "CLASS" and pin is None and not obstruction:
                views.classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif keyword == "SIZE" and pin is None:
                views.sizes[macro] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                views.pin_shapes[macro][pin] = []
            elif keyword == "OBS":
                obstruction = True
            elif keyword == "DIRECTION" and pin:
                views.directions[macro][pin] = words[1]
            elif keyword == "USE" and pin:
                views.uses[macro][pin] = words[1]
            elif keyword == "LAYER" and (pin or obstruction):
                layer = words[1]
                if obstruction:
                    views.obstruction_layers[macro].add(layer)
            elif keyword == "RECT" and pin:
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                views.pin_shapes[macro][pin].append((layer, *numbers[-4:]))
    return views


def signal_pins(views, master):
    """Signal pins of a view with the centre of their shapes."""
    centres = {}
    for pin, shapes in views.pin_shapes.get(master, {}).items():
        if views.uses[master].get(pin) in ("POWER", "GROUND") or not shapes:
            continue
        x = sum((shape[1] + shape[3]) / 2 for shape in shapes) / len(shapes)
        y = sum((shape[2] + shape[4]) / 2 for shape in shapes) / len(shapes)
        centres[pin] = (x, y)
    return centres


def metal(layer):
    """Index of a metal layer name, or None."""
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found.group(1)) if found else None


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return found.group(1) if found else ""


def read_def(path):
    """Outline, components, pins, connections and wires of a DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_text = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    die = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die_text)]
    layout = SimpleNamespace(units=units, die=die, components={}, unplaced=[], pins={}, nets={},
                             wire_layers=defaultdict(list), vias_used=defaultdict(list), via_layers={},
                             special_layers=set(), special_vias=set(), routed_nets=0)

    for name, body in re.findall(r"^\s*- (\S+) (.*?);\s*$", section(text, "VIAS"), re.M | re.S):
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
        layout.via_layers[name] = set(layers.groups()) if layers else set(re.findall(r"\+ RECT (\S+)", body))

    for statement in section(text, "COMPONENTS").split(";"):
        found = re.match(r"\s*- (\S+) (\S+)", statement)
        if not found:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            layout.unplaced.append(found.group(1))
            continue
        status, x, y, orient = place.groups()
        layout.components[found.group(1)] = (found.group(2), status, float(x) / units, float(y) / units, orient)

    for statement in section(text, "PINS").split(";"):
        found = re.search(r"- (\S+) \+ NET (\S+)", statement)
        if not found or re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layout.pins[found.group(1)] = SimpleNamespace(
            net=found.group(2), layer=layer.group(1) if layer else None,
            x=float(place.group(1)) / units if place else None, y=float(place.group(2)) / units if place else None,
            direction=direction.group(1) if direction else "INPUT")

    for statement in section(text, "NETS").split(";\n"):
        found = re.match(r"\s*- (\S+)", statement)
        if not found:
            continue
        name = found.group(1)
        parts = re.split(r"\s\+ (?=ROUTED|FIXED|COVER|NOSHIELD)", statement, maxsplit=1)
        head = re.split(r"\s\+ ", parts[0], maxsplit=1)[0]
        layout.nets[name] = re.findall(r"\( (\S+) (\S+) \)", head[found.end():])
        if len(parts) == 2:
            layout.routed_nets += 1
            for layer in set(re.findall(r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW) (\S+)", parts[1])):
                layout.wire_layers[layer].append(name)
            for via in set(re.findall(r"\) ([A-Za-z_][\w\-]*)", parts[1])) - {"RECT", "MASK", "VIRTUAL", "NEW"}:
                layout.vias_used[via].append(name)

    for statement in section(text, "SPECIALNETS").split(";\n"):
        layout.special_layers.update(re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD \S+|NEW|RECT|POLYGON) (\w+)", statement))
        layout.special_vias.update(set(re.findall(r"\) ([A-Za-z_][\w\-]*)", statement)) - {"RECT", "MASK", "VIRTUAL", "NEW"})
    return layout


def connectivity(layout, views):
    """The net on each instance pin, the loads of each net and the driver of each net."""
    net_of, loads, driver = {}, defaultdict(list), {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                port = layout.pins.get(pin)
                if port and port.direction == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            master = layout.components.get(instance, ("",))[0]
            direction = views.directions.get(master, {}).get(pin)
            if direction is None:
                direction = "OUTPUT" if pin in OUTPUT_PINS else "INPUT"
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    return net_of, loads, driver


def master_of(layout, instance):
    return layout.components.get(instance, ("",))[0]


def repeater_output(layout, net_of, instance):
    """Output net of a buffer or inverter, and whether it inverts, or None for other cells."""
    master = master_of(layout, instance)
    if master.startswith(BUFFERS):
        return net_of.get((instance, "Y")), False
    if master.startswith(INVERTERS):
        return net_of.get((instance, "Y")), True
    return None


def clock_root(layout, net_of, driver, net, divider, memo):
    """The clock port behind a net, through buffers, inverters and clock gates; cfg_clk behind the divider."""
    path = []
    while net is not None and net not in memo:
        path.append(net)
        source = driver.get(net)
        if source is None:
            net = None
            root = "undriven " + path[-1]
            break
        instance, pin = source
        master = master_of(layout, instance)
        if instance == "PIN":
            root = pin
            break
        if divider and re.match(divider, instance):
            root = "cfg_clk"
            break
        if master.startswith("ICG"):
            net = net_of.get((instance, "CLK"))
        elif master.startswith(BUFFERS + INVERTERS):
            net = net_of.get((instance, "A"))
        else:
            root = f"{instance} {pin}"
            break
        if len(path) > 200:
            root = "loop at " + net
            break
    else:
        root = memo.get(net, "unconnected")
    for visited in path:
        memo[visited] = root
    return root


def chain_elements(layout, views, net_of, loads, net):
    """Chain elements behind a net: scan flops at SI, lockup latches at D, blocks at a scan_in pin and
    scan_out ports, through buffers and inverters, each with its parity."""
    found, frontier, seen = [], [(net, False)], set()
    while frontier:
        net, inverted = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            master = master_of(layout, instance)
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", instance, None, inverted))
            elif master.startswith(LOCKUPS) and pin == "D":
                found.append(("lockup", instance, None, inverted))
            elif views.classes.get(master) == "BLOCK" and re.fullmatch(r"scan_in\[\d+\]", pin):
                found.append(("block", instance, int(re.search(r"\d+", pin).group(0)), inverted))
            else:
                through = repeater_output(layout, net_of, instance)
                if through:
                    frontier.append((through[0], inverted != through[1]))
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN" and pin.startswith("scan_out"):
                found.append(("end", pin, None, inverted))
    return found


def trace_chain(layout, views, net_of, loads, chain):
    """Elements of a chain from scan_in[chain], and an error text if it forks, breaks or loops."""
    net = net_of.get(("PIN", f"scan_in[{chain}]"))
    elements = []
    while True:
        following = chain_elements(layout, views, net_of, loads, net)
        if len(following) != 1:
            return elements, f"forks or breaks after {len(elements)} elements ({len(following)} successors)"
        kind, name, inner, inverted = following[0]
        if kind == "end":
            if name != f"scan_out[{chain}]":
                return elements, f"ends on {name}"
            return elements, None
        element = (kind, name, inner)
        if element in elements:
            return elements, f"loops at {name}"
        elements.append(element)
        if kind == "block":
            net = net_of.get((name, f"scan_out[{inner}]"))
        else:
            net = net_of.get((name, "QN" if kind == "flop" else "Q"))


def read_chains(path):
    """Chains as the flow's chain list gives them: clock, elements and the parity at the end."""
    chains, chain = {}, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chain = chains[int(words[1])] = SimpleNamespace(clock=None, elements=[], end=None)
        elif words[0] == "clock":
            chain.clock = words[1]
        elif words[0] in ("flop", "lockup"):
            chain.elements.append((words[0], words[1], None))
        elif words[0] == "block":
            chain.elements.append(("block", words[1], int(words[2])))
        elif words[0] == "end":
            chain.end = int(words[1])
        else:
            raise ValueError(f"{path}: unread line {line.strip()}")
    return chains


def scan_enable_nets(layout, net_of, loads):
    """Nets that the scan_en port reaches through buffers and pairs of inverters."""
    reached, frontier = set(), [(net_of.get(("PIN", "scan_en")), False)]
    while frontier:
        net, inverted = frontier.pop()
        if net is None or (net, inverted) in reached:
            continue
        reached.add((net, inverted))
        for instance, _ in loads.get(net, []):
            through = repeater_output(layout, net_of, instance)
            if through:
                frontier.append((through[0], inverted != through[1]))
    return {net for net, inverted in reached if not inverted}


def routing_settings(paths):
    """Top routing layer of every signal, clock and net rule that the flow scripts set."""
    settings = []
    for path in paths:
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0]
            for option, low, high in re.findall(r"-(signal|clock) M(\d+)-M(\d+)", line):
                if re.search(r"\bset_routing_layers\b", line):
                    settings.append((path, option, int(low), int(high)))
            for low, high in re.findall(r"\broute_net_on_layers \S+ M(\d+)-M(\d+)", line):
                settings.append((path, "layers", int(low), int(high)))
            for option, layer in re.findall(r"-(top_routing_layer|max_routing_layer) M(\d+)", line):
                settings.append((path, option, None, int(layer)))
    return settings
