"""Writes the small layouts on which the floorplan check's test makes its bad cases: a top on the outline
of the routed top, with its partitions, memories and one pin of each group, and a small partition."""
import json
import pathlib
import re

here = pathlib.Path(__file__).resolve().parent
UNITS = 1000


def units(value):
    return round(value * UNITS)


def header(design, die):
    points = " ".join(f"( {units(x)} {units(y)} )" for x, y in die)
    return [f"# written by {pathlib.Path(__file__).name}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
            f"DESIGN {design} ;", f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA {points} ;"]


def components(places):
    lines = [f"COMPONENTS {len(places)} ;"]
    for name, master, status, x, y, orient in places:
        lines.append(f"    - {name} {master} + {status} ( {units(x)} {units(y)} ) {orient} ;")
    return lines + ["END COMPONENTS"]


def pins(ports, net_of=None):
    lines = [f"PINS {len(ports)} ;"]
    for name, direction, layer, x, y, vertical in ports:
        net = (net_of or {}).get(name, name)
        half_width, half_depth = (0.016 if layer == "M6" else 0.012), 0.1
        rectangle = (half_width, half_depth) if vertical else (half_depth, half_width)
        lines += [f"    - {name} + NET {net} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT",
                  f"        + LAYER {layer} ( {-units(rectangle[0])} {-units(rectangle[1])} ) "
                  f"( {units(rectangle[0])} {units(rectangle[1])} )",
                  f"        + FIXED ( {units(x)} {units(y)} ) N ;"]
    return lines + ["END PINS"]


def nets(connections, wires):
    lines = [f"NETS {len(connections)} ;"]
    for name, ends in connections.items():
        text = f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in ends) + " + USE SIGNAL"
        routes = wires.get(name)
        if routes:
            text += "\n      + ROUTED " + "\n      NEW ".join(routes)
        lines.append(text + " ;")
    return lines + ["END NETS"]


def supplies(layers):
    lines = ["SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER"]
    for index, (layer, width, start, end) in enumerate(layers):
        keyword = "+ ROUTED" if index == 0 else "NEW"
        lines.append(f"      {keyword} {layer} {units(width)} + SHAPE STRIPE ( {units(start[0])} {units(start[1])} ) "
                     f"( {units(end[0])} {units(end[1])} )")
    return lines[:-1] + [lines[-1] + " ;", "END SPECIALNETS"]


def write(name, lines):
    (here / name).write_text("\n".join(lines) + "\n")


def chain_list(chains):
    lines = []
    for chain, clock, elements in chains:
        lines.append(f"chain {chain}")
        if clock:
            lines.append(f"clock {clock}")
        lines += elements
        lines.append("end 0")
    return lines


# the partition's view: link pins and link clocks on its north edge, core-side pins on its south edge
partition_width, partition_height = 86.832, 92.34
view_pins = [("rx_data[0]", "INPUT", 10.0, "north"), ("rx_type[0]", "INPUT", 12.0, "north"),
             ("tx_data[0]", "OUTPUT", 60.0, "north"), ("tx_type[0]", "OUTPUT", 62.0, "north"),
             ("to_xbar_data[0]", "OUTPUT", 10.0, "south"), ("from_xbar_data[0]", "INPUT", 70.0, "south"),
             ("core_clk", "INPUT", 40.0, "south"), ("rx_clk", "INPUT", 11.0, "north"), ("tx_clk", "INPUT", 61.0, "north"),
             ("scan_en", "INPUT", 43.0, "south")]
view_pins += [(f"scan_in[{chain}]", "INPUT", 44.0 + chain, "south") for chain in range(4)]
view_pins += [(f"scan_out[{chain}]", "OUTPUT", 48.0 + chain, "south") for chain in range(4)]
lef = ["# written by small_layouts.py", "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
       "MACRO link_port", "  CLASS BLOCK ;", f"  SIZE {partition_width} BY {partition_height} ;"]
for name, direction, x, edge in view_pins:
    y = partition_height - 0.192 if edge == "north" else 0.0
    lef += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT", "      LAYER M5 ;",
            f"        RECT {x - 0.012:.3f} {y:.3f} {x + 0.012:.3f} {y + 0.192:.3f} ;", "    END", f"  END {name}"]
lef += ["  OBS"] + [f"    LAYER M{layer} ;\n      RECT 0 0 {partition_width} {partition_height} ;" for layer in range(1, 6)]
lef += ["  END", "END link_port", "", "END LIBRARY"]
write("link_port.lef", lef)

# top: the outline, partitions and memories at the places of the routed top
width, height, notch_width, notch_height = 390.42, 313.74, 189.54, 161.46
die = [(notch_width, 0), (width, 0), (width, height), (0, height), (0, notch_height), (notch_width, notch_height)]
places = [("u_link0", "link_port", "FIXED", 1.104, 214.92, "N"), ("u_link1", "link_port", "FIXED", 302.496, 214.92, "N"),
          ("u_link2", "link_port", "FIXED", 302.496, 110.7, "N"), ("u_link3", "link_port", "FIXED", 302.496, 6.48, "FS")]
memories = {0: (88.506, 127.386, 228.624, 112.098, 180.96), 1: (144.18, 183.06, 228.624, 167.778, 180.96),
            2: (190.62, 229.5, 1.104, 214.194, 99.168), 3: (246.294, 285.174, 1.104, 288.114, 110.736)}
connections = {}
for host, (receive_x, send_x, y, queue_x, queue_y) in memories.items():
    receive = f"u_host{host}.u_receive.u_receive_staging.u_ram"
    send = f"u_host{host}.u_send.u_send_staging.u_ram"
    queue = f"u_host{host}.u_send.u_descriptor_queue.u_ram"
    places += [(receive, "fakeram_256x128", "FIXED", receive_x, y, "FN"), (send, "fakeram_256x128", "FIXED", send_x, y, "N"),
               (queue, "fakeregfile_128x64", "FIXED", queue_x, queue_y, "N")]
    # one buffer in front of each memory's pins, in its pin channel
    for memory, buffer_x, buffer_y, pin in ((receive, receive_x + 16.72 + 4.0, y + 40.0, "addr_in[0]"),
                                            (send, send_x - 4.0, y + 40.0, "addr_in[0]"),
                                            (queue, queue_x - 4.0, queue_y + 16.0, "waddr_in[0]")):
        buffer = memory.replace(".u_ram", ".address_buffer")
        places.append((buffer, "BUFx2_ASAP7_75t_R", "PLACED", buffer_x, buffer_y, "N"))
        connections[buffer.replace(".", "_") + "_out"] = [(buffer, "Y"), (memory, pin)]

# clock control at the inner corner: core_clk gated for the registers, divided for cfg_clk
cells = [("u_clock.divider$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 192.0, 166.0),
         ("u_clock.u_cfg_gate.u_icg", "ICGx1_ASAP7_75t_R", 194.0, 166.0),
         ("u_clock.u_regs_gate.u_icg", "ICGx1_ASAP7_75t_R", 196.0, 166.0),
         ("u_reset_sync.stage1$_DFF_PN0_", "DFFHQNx1_ASAP7_75t_R", 198.0, 166.0),
         ("clkbuf_0_core_clk", "BUFx4_ASAP7_75t_R", 230.0, 120.0),
         ("u_xbar.grant\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 200.0, 170.0),
         ("u_host0.u_send.state\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 100.0, 170.0),
         ("u_host2.u_receive.state\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 240.0, 120.0),
         ("u_regs.counter\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 20.0, 200.0),
         ("hold_buffer_1", "HB1xp67_ASAP7_75t_R", 22.0, 200.0),
         ("u_regs.counter\\[1\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 24.0, 200.0),
         ("u_regs.rdata\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 30.0, 200.0)]
places += [(name, master, "PLACED", x, y, "N") for name, master, x, y in cells]

top_flops = {16: ["u_xbar.grant\\[0\\]$_DFF_P_"], 17: ["u_host0.u_send.state\\[0\\]$_DFF_P_"],
             18: ["u_host2.u_receive.state\\[0\\]$_DFF_P_"],
             19: ["u_regs.counter\\[0\\]$_DFF_P_", "u_regs.counter\\[1\\]$_DFF_P_"], 20: ["u_regs.rdata\\[0\\]$_DFF_P_"]}
clock_of = {16: "core_clk", 17: "gated_regs_clk", 18: "clknet_host2", 19: "gated_regs_clk", 20: "cfg_clk"}

# ports: link pins beside their partitions, host streams on the notch edges, the configuration bus on
# the west edge, core_clk and the top's scan ports at the inner corner
north, east, notch_north, notch_east, west = height - 0.1, width - 0.1, notch_height + 0.2, notch_width + 0.2, 0.1
ports = []
for link, (x, y, orient) in enumerate((places[0][3:6], places[1][3:6], places[2][3:6], places[3][3:6])):
    if link < 2:
        side = [(f"link{link}_rx_data[0]", "INPUT", x + 10.0), (f"link{link}_rx_type[0]", "INPUT", x + 12.0),
                (f"link{link}_tx_data[0]", "OUTPUT", x + 60.0), (f"link{link}_tx_type[0]", "OUTPUT", x + 62.0),
                (f"rx_clk{link}", "INPUT", x + 70.0), (f"tx_clk{link}", "INPUT", x + 71.0)]
        side += [(f"scan_in[{4 * link + chain}]", "INPUT", x + 72.0 + chain) for chain in range(4)]
        side += [(f"scan_out[{4 * link + chain}]", "OUTPUT", x + 76.0 + chain) for chain in range(4)]
        ports += [(name, direction, "M5", along, north, True) for name, direction, along in side]
    else:
        side = [(f"link{link}_rx_data[0]", "INPUT", y + 10.0), (f"link{link}_rx_type[0]", "INPUT", y + 12.0),
                (f"link{link}_tx_data[0]", "OUTPUT", y + 40.0), (f"link{link}_tx_type[0]", "OUTPUT", y + 42.0),
                (f"rx_clk{link}", "INPUT", y + 70.0), (f"tx_clk{link}", "INPUT", y + 71.0)]
        side += [(f"scan_in[{4 * link + chain}]", "INPUT", y + 72.0 + chain) for chain in range(4)]
        side += [(f"scan_out[{4 * link + chain}]", "OUTPUT", y + 76.0 + chain) for chain in range(4)]
        ports += [(name, direction, "M6", east, along, False) for name, direction, along in side]
for host, along in ((0, 40.0), (1, 120.0)):
    ports += [(f"host{host}_in_data[0]", "INPUT", "M5", along, notch_north, True),
              (f"host{host}_out_valid", "OUTPUT", "M5", along + 20.0, notch_north, True)]
for host, along in ((2, 30.0), (3, 100.0)):
    ports += [(f"host{host}_in_data[0]", "INPUT", "M4", notch_east, along, False),
              (f"host{host}_out_valid", "OUTPUT", "M4", notch_east, along + 20.0, False)]
ports += [("s_axi_awaddr[0]", "INPUT", "M4", west, 170.0, False), ("s_axi_rdata[0]", "OUTPUT", "M4", west, 172.0, False),
          ("cfg_clk_out", "OUTPUT", "M4", west, 174.0, False),
          ("core_clk", "INPUT", "M5", 187.548, notch_north, True), ("core_rst_n", "INPUT", "M5", 176.0, notch_north, True),
          ("scan_en", "INPUT", "M5", 177.0, notch_north, True)]
ports += [(f"scan_in[{chain}]", "INPUT", "M5", 162.0 + chain, notch_north, True) for chain in range(16, 21)]
ports += [(f"scan_out[{chain}]", "OUTPUT", "M5", 168.0 + chain, notch_north, True) for chain in range(16, 21)]

for name, *_ in ports:
    connections.setdefault(name, [("PIN", name)])
for link in range(4):
    partition = f"u_link{link}"
    for pin in ("rx_data[0]", "rx_type[0]", "tx_data[0]", "tx_type[0]"):
        connections[f"link{link}_{pin}"].append((partition, pin))
    connections[f"rx_clk{link}"].append((partition, "rx_clk"))
    connections[f"tx_clk{link}"].append((partition, "tx_clk"))
    for chain in range(4):
        connections[f"scan_in[{4 * link + chain}]"].append((partition, f"scan_in[{chain}]"))
        connections[f"scan_out[{4 * link + chain}]"].append((partition, f"scan_out[{chain}]"))
    connections["core_clk"].append((partition, "core_clk"))
    connections["scan_en"].append((partition, "scan_en"))
    connections[f"{partition}_to_xbar_data"] = [(partition, "to_xbar_data[0]")]
connections["core_clk"] += [("u_clock.divider$_DFF_P_", "CLK"), ("u_clock.u_regs_gate.u_icg", "CLK"),
                            ("u_reset_sync.stage1$_DFF_PN0_", "CLK"), ("clkbuf_0_core_clk", "A")]
connections["u_clock.divider"] = [("u_clock.divider$_DFF_P_", "QN"), ("u_clock.divider$_DFF_P_", "D"),
                                  ("u_clock.u_cfg_gate.u_icg", "CLK")]
connections["cfg_clk"] = [("u_clock.u_cfg_gate.u_icg", "GCLK"), ("PIN", "cfg_clk_out")]
del connections["cfg_clk_out"]
connections["gated_regs_clk"] = [("u_clock.u_regs_gate.u_icg", "GCLK")]
connections["clknet_host2"] = [("clkbuf_0_core_clk", "Y")]
connections["scan_en"] += [("u_clock.u_cfg_gate.u_icg", "SE"), ("u_clock.u_regs_gate.u_icg", "SE")]
for chain, flops in top_flops.items():
    previous = f"scan_in[{chain}]"
    for flop in flops:
        connections[previous].append((flop, "SI"))
        connections[clock_of[chain]].append((flop, "CLK"))
        connections["scan_en"].append((flop, "SE"))
        previous = re.sub(r"[^\w.]+", "_", flop) + "scan"
        connections[previous] = [(flop, "QN")]
        if flop == "u_regs.counter\\[0\\]$_DFF_P_":
            connections[previous].append(("hold_buffer_1", "A"))
            previous = "hold_buffer_1_out"
            connections[previous] = [("hold_buffer_1", "Y")]
    connections[f"scan_out[{chain}]"] = connections.pop(f"scan_out[{chain}]")[:1] + connections.pop(previous)

wires = {"core_clk": [f"M5 ( {units(187.548)} {units(notch_north)} ) ( * {units(170.0)} )",
                      f"M5 ( {units(187.548)} {units(170.0)} ) VIA56", f"M6 ( {units(187.548)} {units(170.0)} ) VIA67",
                      f"M7 ( {units(187.548)} {units(170.0)} ) ( {units(196.0)} * )"],
         "scan_in[16]": [f"M5 ( {units(178.0)} {units(notch_north)} ) ( * {units(170.0)} )",
                         f"M4 ( {units(178.0)} {units(170.0)} ) ( {units(200.0)} * )",
                         f"M4 ( {units(178.0)} {units(170.0)} ) VIA45"]}
write("small_top.def", header("cardston_nic", die) + components(places) + pins(ports, {"cfg_clk_out": "cfg_clk"})
      + supplies([("M1", 0.018, (0, 170.0), (width, 170.0)), ("M9", 2.0, (5.0, 0), (5.0, height))])
      + nets(connections, wires) + ["END DESIGN"])

write("small_top.chains", chain_list(
    [(4 * link + chain, None, [f"block u_link{link} {chain} 0"]) for link in range(4) for chain in range(4)]
    + [(chain, "cfg_clk" if chain == 20 else "core_clk", [f"flop {flop} 0" for flop in flops])
       for chain, flops in top_flops.items()]))
write("small_link_port.chains", chain_list(
    [(0, "rx_clk", ["flop u_rx_front_end.data\\[0\\]$_DFF_P_ 0"]), (1, "tx_clk", ["flop u_tx_back_end.data\\[0\\]$_DFF_P_ 0"]),
     (2, "core_clk", ["flop u_rx_control.state\\[0\\]$_DFF_P_ 0"]), (3, "core_clk", ["flop u_tx_control.state\\[0\\]$_DFF_P_ 0"])]))
write("small_top_plan.txt", ["cells 12 area 10 um2, macros and partitions 44432 um2",
                             "box 390.42 x 313.74 um, notch 189.54 x 161.46 um, east arm 200.88 um",
                             "die area 91887 um2, core area 90371 um2, utilization 54.9% (aim 54%)"])

# partition: one scan flop on each of its four chains, routed on M2 to M5
flops = [("u_rx_front_end.data\\[0\\]$_DFF_P_", "rx_clk", 4.0), ("u_tx_back_end.data\\[0\\]$_DFF_P_", "tx_clk", 8.0),
         ("u_rx_control.state\\[0\\]$_DFF_P_", "gated_core_clk", 12.0),
         ("u_tx_control.state\\[0\\]$_DFF_P_", "clknet_core_clk", 16.0)]
places = [(flop, "SDFHx1_ASAP7_75t_R", "PLACED", x, 10.26, "N") for flop, _, x in flops]
places += [("u_clock_gate.u_icg", "ICGx1_ASAP7_75t_R", "PLACED", 12.0, 12.42, "N"),
           ("clkbuf_0_core_clk", "BUFx4_ASAP7_75t_R", "PLACED", 16.0, 12.42, "N"),
           ("TAP_0", "TAPCELL_ASAP7_75t_R", "PLACED", 1.08, 1.08, "N"),
           ("FILLER_0", "FILLER_ASAP7_75t_R", "PLACED", 2.16, 1.08, "N")]
ports = [("rx_data[0]", "INPUT", "M5", 6.0, 19.904, True), ("tx_data[0]", "OUTPUT", "M5", 14.0, 19.904, True),
         ("rx_clk", "INPUT", "M5", 7.0, 19.904, True), ("tx_clk", "INPUT", "M5", 15.0, 19.904, True)]
ports += [(name, "INPUT", "M5", 2.0 + index, 0.096, True) for index, name in enumerate(("core_clk", "scan_en"))]
ports += [(f"scan_in[{chain}]", "INPUT", "M5", 8.0 + chain, 0.096, True) for chain in range(4)]
ports += [(f"scan_out[{chain}]", "OUTPUT", "M5", 12.0 + chain, 0.096, True) for chain in range(4)]
connections = {name: [("PIN", name)] for name, *_ in ports}
connections["rx_data[0]"].append((flops[0][0], "D"))
connections["core_clk"] += [("u_clock_gate.u_icg", "CLK"), ("clkbuf_0_core_clk", "A")]
connections["gated_core_clk"] = [("u_clock_gate.u_icg", "GCLK")]
connections["clknet_core_clk"] = [("clkbuf_0_core_clk", "Y")]
connections["scan_en"].append(("u_clock_gate.u_icg", "SE"))
for chain, (flop, clock, _) in enumerate(flops):
    connections[clock].append((flop, "CLK"))
    connections["scan_en"].append((flop, "SE"))
    connections[f"scan_in[{chain}]"].append((flop, "SI"))
    connections[f"scan_out[{chain}]"].append((flop, "QN"))
wires = {f"scan_in[{chain}]": [f"M5 ( {units(8.0 + chain)} {units(0.096)} ) ( * {units(5.0)} )",
                               f"M4 ( {units(8.0 + chain)} {units(5.0)} ) VIA45",
                               f"M4 ( {units(8.0 + chain)} {units(5.0)} ) ( {units(x)} * )",
                               f"M3 ( {units(x)} {units(5.0)} ) VIA34",
                               f"M3 ( {units(x)} {units(5.0)} ) ( * {units(10.4)} )",
                               f"M2 ( {units(x)} {units(10.4)} ) VIA23"]
         for chain, (_, _, x) in enumerate(flops)}
write("small_partition.def", header("link_port", [(0, 0), (20.0, 20.0)]) + components(places) + pins(ports)
      + supplies([("M1", 0.018, (1.08, 1.08), (18.92, 1.08)), ("M2", 0.018, (1.08, 1.35), (18.92, 1.35))])
      + nets(connections, wires) + ["END DESIGN"])
(here / "small_partition.json").write_text(json.dumps(
    {"utilisation": 0.54, "halo": 2.16, "pin_layer": "M5", "core": [1.08, 1.08, 18.92, 18.92],
     "die": [0.0, 0.0, 20.0, 20.0], "macros": {}}, indent=1) + "\n")
