import re
import subprocess
import sys
from pathlib import Path

CONTROL = r"host\d_(in_ready|out_valid|out_first|out_last)|s_axi_\w*(ready|valid|resp)|link\d_tx_type"
CORE_PERIOD_NS = 0.8889
LINK_PERIOD_NS = 1.28
RESET_CYCLES = 32
CHECKED_CYCLES = 400

separator = [index for index, word in enumerate(sys.argv) if word == "--"]
if len(separator) != 2:
    sys.exit("usage: four_state.py OUTPUT_DIR TOP -- SIMULATOR... -- SOURCES...")
output_dir, top = sys.argv[1:separator[0]]
simulator = sys.argv[separator[0] + 1:separator[1]]
sources = sys.argv[separator[1] + 1:]
output = Path(output_dir)
output.mkdir(parents=True, exist_ok=True)


def top_ports(text):
    """(direction, width, name) of the top's ports, from an ANSI header or from declarations"""
    module = re.search(rf"^\s*module\s+{top}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"no module {top} in the sources")
    header, body = module.groups()
    header = re.sub(r"//[^\n]*", "", header)
    ports = []
    if re.search(r"\b(input|output)\b", header):
        direction = width = None
        for piece in header.split(","):
            found = re.match(r"\s*(input|output)?\s*(?:logic|wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)\s*$", piece)
            if not found:
                sys.exit(f"cannot read the port declaration '{piece.strip()}'")
            if found.group(1):
                direction, width = found.group(1), found.group(2) or ""
            ports.append((direction, width, found.group(3)))
    else:
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([^;]+);", body, re.M):
            ports += [(direction, width, name.strip()) for name in names.split(",")]
    return ports


text = "\n".join(Path(source).read_text() for source in sources)
ports = top_ports(text)
controls = [name for direction, _, name in ports if direction == "output" and re.fullmatch(CONTROL, name)]
if not controls:
    sys.exit("no control output found")

lines = ["`timescale 1ns/1ps", "module four_state_tb;", "  logic core_clk = 0;", "  logic link_clk = 0;",
         "  logic reset_n = 0;", "  int errors = 0;", "  int cycle;", f"  int unknown [{len(controls)}];", f"  int last [{len(controls)}];", "",
         f"  always #{CORE_PERIOD_NS / 2} core_clk = !core_clk;",
         f"  always #{LINK_PERIOD_NS / 2} link_clk = !link_clk;", ""]
connections = []
for direction, width, name in ports:
    if name == "core_clk":
        connections.append(f".{name}(core_clk)")
    elif re.fullmatch(r"(rx|tx)_clk\d", name):
        connections.append(f".{name}(link_clk)")
    elif name.endswith("rst_n") or re.fullmatch(r"(rx|tx)_rst_n\d", name):
        connections.append(f".{name}(reset_n)")
    elif direction == "input":
        connections.append(f".{name}('0)")
    else:
        lines.append(f"  wire {width} {name};")
        connections.append(f".{name}({name})")
lines.append(f"  {top} dut ({', '.join(connections)});")
lines.append("")

# idle inputs throughout; every control output is checked at each falling core_clk edge after reset
lines += ["  initial begin",
          f"    repeat ({RESET_CYCLES}) @(posedge core_clk);",
          "    reset_n = 1;",
          "    cycle = 0;",
          f"    repeat ({CHECKED_CYCLES}) begin",
          "      @(negedge core_clk);"]
for index, name in enumerate(controls):
    lines.append(f"      if ($isunknown({name})) begin errors++; unknown[{index}]++; last[{index}] = cycle; end")
lines += ["      cycle++;", "    end"]
for index, name in enumerate(controls):
    lines.append(f"    if (unknown[{index}] > 0) $display(\"{name} unknown in %0d cycles, last seen %0d cycles after reset\", unknown[{index}], last[{index}]);")
lines += [f"    if (errors == 0) $display(\"FOUR-STATE PASS: {len(controls)} control outputs known in {CHECKED_CYCLES} cycles after reset\");",
          "    else $display(\"FOUR-STATE FAIL: %0d unknown values\", errors);",
          "    $finish;",
          "  end",
          "endmodule"]
bench = output / "four_state_tb.sv"
bench.write_text("\n".join(lines) + "\n")

log = output / "simulation.log"
with open(log, "w") as stream:
    result = subprocess.run(simulator + [*sources, str(bench), "--top", "four_state_tb"], stdout=stream, stderr=subprocess.STDOUT)
text = log.read_text()
verdict = [line for line in text.splitlines() if "FOUR-STATE" in line or " unknown in " in line]
print("\n".join(verdict[-25:]) if verdict else text[-2000:])
if result.returncode != 0 or not any(line.startswith("FOUR-STATE PASS") for line in verdict):
    sys.exit(1)
