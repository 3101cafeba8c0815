import random
import re
import subprocess
import sys
from pathlib import Path

separator = [index for index, word in enumerate(sys.argv) if word == "--"]
if len(separator) != 2:
    sys.exit("usage: scan_shift.py OUTPUT_DIR TOP CHAINS [PARTITION_CHAINS] -- SIMULATOR... -- SOURCES...")
output_dir, top, chains_path, *partition_paths = sys.argv[1:separator[0]]
simulator = sys.argv[separator[0] + 1:separator[1]]
sources = sys.argv[separator[1] + 1:]
output = Path(output_dir)
output.mkdir(parents=True, exist_ok=True)


def read_chains(path):
    """chain number -> (clock, elements, inverters before the output); an element is a flop or a lockup
    latch with the inverters in front of it, or a partition's chain"""
    chains = {}
    ended = set()
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            number = int(words[1])
            chains[number] = ["", [], 0]
        elif words[0] == "clock":
            chains[number][0] = words[1]
        elif words[0] == "flop":
            chains[number][1].append(("flop", words[1].replace("\\", ""), int(words[2])))
        elif words[0] == "lockup":
            chains[number][1].append(("lockup", words[1].replace("\\", ""), int(words[2])))
        elif words[0] == "block":
            chains[number][1].append(("block", words[1].replace("\\", ""), int(words[2]), int(words[3])))
        elif words[0] == "end":
            chains[number][2] = int(words[1])
            ended.add(number)
        else:
            sys.exit(f"{path}: unread line {line.strip()}")
    if not chains or ended != set(chains):
        sys.exit(f"{path}: no scan chain, or one without its end")
    return chains


def reference(name, instance=None):
    """a hierarchical reference to a netlist instance, whose name may need escaping"""
    plain = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "
    return f"{instance}.{plain}" if instance else plain


def expand(chains, partition):
    """every chain as its clock, its flops (reference, name, inverters in front) and the inverters behind it"""
    flat = {}
    for number, (clock, elements, tail) in chains.items():
        flops = []
        carry = 0
        for element in elements:
            if element[0] == "flop":
                flops.append((reference(element[1]), element[1], element[2] + carry))
                carry = 0
                continue
            # a lockup latch is open while its clock is low, so it passes the bit in the same cycle
            if element[0] == "lockup":
                carry += element[2]
                continue
            _, instance, inner, inverted = element
            inner_clock, inner_elements, inner_tail = partition[inner]
            clock = clock or inner_clock
            carry += inverted
            for kind, name, count in inner_elements:
                if kind == "lockup":
                    carry += count
                    continue
                flops.append((reference(name, instance), f"{instance}.{name}", count + carry))
                carry = 0
            carry = inner_tail
        flat[number] = (clock, flops, tail + carry)
    return flat


chains = read_chains(chains_path)
partition = read_chains(partition_paths[0]) if partition_paths else {}
flat = expand(chains, partition)

# the top's ports, from its netlist
text = "\n".join(Path(source).read_text() for source in sources if Path(source).suffix == ".v")
module = re.search(rf"^module {top} \((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if not module:
    sys.exit(f"no module {top} in the netlists")
ports = []
for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
    for name in names.split(","):
        ports.append((direction, width, name.strip()))

random.seed(1)
clock_names = {name for direction, width, name in ports if direction == "input" and "clk" in name}
divided = [number for number, (clock, _, _) in flat.items() if clock == "cfg_clk"]
if divided and "cfg_clk_out" not in {name for _, _, name in ports}:
    sys.exit("a chain shifts on cfg_clk, but the top has no cfg_clk_out to follow it")

lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  logic clock = 0;", "  logic reset_n = 0;",
         "  int errors = 0;", "  always #2.5 clock = !clock;", ""]
for direction, width, name in ports:
    if direction == "input" and name not in clock_names and not re.search(r"rst_n", name) and name != "scan_en":
        lines.append(f"  logic {width} {name} = '0;")
    elif direction == "output":
        lines.append(f"  wire {width} {name};")
connections = []
for direction, width, name in ports:
    if name in clock_names:
        connections.append(f".{name}(clock)")
    elif re.search(r"rst_n", name):
        connections.append(f".{name}(reset_n)")
    elif name == "scan_en":
        connections.append(f".{name}(1'b1)")
    else:
        connections.append(f".{name}({name})")
lines.append(f"  {top} dut ({', '.join(connections)});")
lines.append("")

# each chain: drive a pattern bit at every falling edge of its clock, compare the output with the bit
# shifted in its length earlier, and once the chain is full compare every flop with its own bit, 32 times
# over, so that two flops in each other's places show whatever the pattern
for number, (clock, flops, tail) in sorted(flat.items()):
    length = len(flops)
    pattern = [random.randint(0, 1) for _ in range(length + 48)]
    parity = (length + sum(count for _, _, count in flops) + tail) % 2
    edge = "negedge dut.cfg_clk_out" if clock == "cfg_clk" else "negedge clock"
    lines.append(f"  // chain {number}: {length} flops on {clock}")
    lines.append(f"  logic [{len(pattern) - 1}:0] pattern{number} = {len(pattern)}'b{''.join(map(str, reversed(pattern)))};")
    lines.append(f"  int step{number} = 0;")
    lines.append(f"  always @({edge}) if (reset_n) begin")
    lines.append(f"    if (step{number} >= {length} && step{number} < {len(pattern)} && scan_out[{number}] !== (pattern{number}[step{number} - {length}] ^ 1'b{parity})) begin")
    lines.append(f"      errors++;")
    lines.append(f"      if (errors < 20) $display(\"chain {number}: scan_out is %b after %0d shifts, expected %b\", scan_out[{number}], step{number}, pattern{number}[step{number} - {length}] ^ 1'b{parity});")
    lines.append(f"    end")
    lines.append(f"    if (step{number} >= {length} && step{number} < {length + 32}) check{number}(step{number});")
    lines.append(f"    if (step{number} < {len(pattern)}) scan_in[{number}] <= pattern{number}[step{number}];")
    lines.append(f"    step{number}++;")
    lines.append(f"  end")
    lines.append(f"  task automatic check{number}(int step);")
    inverted = 0
    for position, (path, name, count) in enumerate(flops, start=1):
        inverted += count
        flip = (position + inverted) % 2
        output_pin = f"dut.{path}.QN"
        expected = f"(pattern{number}[step - {position}] ^ 1'b{flip})"
        lines.append(f"    if ({output_pin} !== {expected}) begin errors++; if (errors < 20) $display(\"chain {number}: flop {position} ({name}) holds %b after %0d shifts, expected %b\", {output_pin}, step, {expected}); end")
    lines.append(f"  endtask")
    lines.append("")

# a chain whose clock never ran has checked nothing, so every chain must have shifted far enough
longest = max((len(flops) + 40) * (2 if clock == "cfg_clk" else 1) for clock, flops, _ in flat.values()) + 8
lines += ["  initial begin",
          "    repeat (8) @(posedge clock);",
          "    #1 reset_n = 1;",
          f"    repeat ({longest}) @(posedge clock);"]
for number, (clock, flops, _) in sorted(flat.items()):
    lines.append(f"    if (step{number} < {len(flops) + 32}) begin errors++; $display(\"chain {number}: shifted only %0d times\", step{number}); end")
lines += [f"    if (errors == 0) $display(\"SCAN PASS: {len(flat)} chains, {sum(len(f) for _, f, _ in flat.values())} flops\");",
          "    else $display(\"SCAN FAIL: %0d mismatches\", errors);",
          "    $finish;",
          "  end",
          "endmodule"]
bench = output / "scan_shift_tb.sv"
bench.write_text("\n".join(lines) + "\n")
for number, (clock, flops, tail) in sorted(flat.items()):
    print(f"chain {number}: {len(flops)} flops on {clock}")

log = output / "simulation.log"
with open(log, "w") as stream:
    result = subprocess.run(simulator + [*sources, str(bench), "--top", "scan_shift_tb"], stdout=stream, stderr=subprocess.STDOUT)
text = log.read_text()
verdict = [line for line in text.splitlines() if line.startswith(("SCAN PASS", "SCAN FAIL", "chain "))]
print("\n".join(verdict[-25:]) if verdict else text[-2000:])
if result.returncode != 0 or not any(line.startswith("SCAN PASS") for line in verdict):
    sys.exit(1)
