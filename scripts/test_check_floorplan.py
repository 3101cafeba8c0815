"""Runs the floorplan check on small layouts: the good ones must pass, and each bad one, made from a good
one by a single edit, must fail with its own finding."""
import pathlib
import shutil
import subprocess
import sys
import tempfile

root = pathlib.Path(__file__).resolve().parent.parent
case = root / "tests/cases/floorplan_check"
lefs = sys.argv[1:]


def run(level, folder, layout, record):
    command = [sys.executable, str(root / "scripts/check_floorplan.py"), level, str(folder / layout),
               "--record", str(folder / record)]
    if level == "link_port":
        command += ["--settings", str(folder / "partition_settings.tcl"), "--lef", *lefs]
    else:
        command += ["--settings", str(folder / "top_settings.tcl"), "--chains", str(folder / "small_top.chains"),
                    "--partition-chains", str(folder / "small_link_port.chains"),
                    "--lef", *lefs, str(folder / "link_port.lef")]
    if layout.startswith("small_"):
        command.append("--routed")
    return subprocess.run(command, capture_output=True, text=True)


PARTITION = ("link_port", "small_partition.def", "small_partition.json")
TOP = ("cardston_nic", "small_top.def", "small_top_plan.txt")

# title, layout, edits (file, text replaced, replacement), finding expected
bad_cases = [
    ("a link pin moved off its edge", TOP,
     [("small_top.def", "+ FIXED ( 390320 120700 ) N", "+ FIXED ( 330000 313640 ) N")],
     "FAIL pin link2_rx_data[0] on the north edge, not the east edge"),
    ("a host stream pin on the west edge", TOP,
     [("small_top.def", "+ FIXED ( 140000 161660 ) N", "+ FIXED ( 100 200000 ) N")],
     "FAIL pin host1_out_valid on the west edge, not the notch north edge"),
    ("core_clk away from the inner corner", TOP,
     [("small_top.def", "+ FIXED ( 187548 161660 ) N", "+ FIXED ( 150000 161660 ) N")],
     "FAIL pin core_clk on the notch north edge 39.54 um from the notch's inner corner"),
    ("a staging memory turned the wrong way", TOP,
     [("small_top.def", "fakeram_256x128 + FIXED ( 190620 1104 ) FN", "fakeram_256x128 + FIXED ( 190620 1104 ) N")],
     "FAIL host 2: staging memories face west and west, not each other"),
    ("a partition turned the wrong way", TOP,
     [("small_top.def", "u_link3 link_port + FIXED ( 302496 6480 ) FS", "u_link3 link_port + FIXED ( 302496 6480 ) N")],
     "FAIL partition u_link3: orientation N, the plan turns it FS"),
    ("the logic of a memory behind it", TOP,
     [("small_top.def", "+ PLACED ( 163778 196960 ) N", "+ PLACED ( 180000 196960 ) N")],
     "FAIL macro u_host1.u_send.u_descriptor_queue.u_ram: pins face west, but the logic wired to them lies"),
    ("a cell in a keep-out", TOP,
     [("small_top.def", "+ PLACED ( 108098 196960 ) N", "+ PLACED ( 111000 196960 ) N")],
     "FAIL keep-out: u_host0.u_send.u_descriptor_queue.address_buffer lies within 2.0 um of "
     "u_host0.u_send.u_descriptor_queue.u_ram"),
    ("a floorplan that starts at 60%", TOP,
     [("small_top_plan.txt", "utilization 54.9%", "utilization 60.1%")],
     "FAIL utilisation: the floorplan starts at 0.601, over 0.6"),
    ("a box wider than release 1.1's", TOP,
     [("small_top.def", "( 390420 0 ) ( 390420 313740 )", "( 402840 0 ) ( 402840 313740 )")],
     "FAIL outline: the box is 402.84 x 313.74 um, not the 390.42 x 313.74 um of release 1.1"),
    ("a top wire on M8", TOP,
     [("small_top.def", "NEW M7 ( 187548 170000 )", "NEW M8 ( 187548 170000 )")],
     "FAIL routing: 1 nets have wires on M8, above M7, core_clk first"),
    ("a flow setting up to M8", TOP,
     [("top_settings.tcl", "-signal M2-M7", "-signal M2-M8")],
     "sets -signal up to M8, the target is M7"),
    ("a chain list with a missing flop", TOP,
     [("small_top.chains", "flop u_regs.counter\\[1\\]$_DFF_P_ 0\n", "")],
     "FAIL chain 19: the chain list differs from the layout (1 listed, 2 laid out"),
    ("a flop cut out of its chain", TOP,
     [("small_top.def", "( hold_buffer_1 Y ) ( u_regs.counter\\[1\\]$_DFF_P_ SI )", "( hold_buffer_1 Y )")],
     "FAIL scan flop u_regs.counter\\[1\\]$_DFF_P_ is on no chain"),
    ("a chain that mixes clocks", TOP,
     [("small_top.def", " ( u_regs.counter\\[1\\]$_DFF_P_ CLK ) + USE SIGNAL", " + USE SIGNAL"),
      ("small_top.def", "( u_regs.rdata\\[0\\]$_DFF_P_ CLK )", "( u_regs.rdata\\[0\\]$_DFF_P_ CLK ) ( u_regs.counter\\[1\\]$_DFF_P_ CLK )")],
     "FAIL chain 19: mixes clocks {'core_clk': 1, 'cfg_clk': 1}"),
    ("a chain that leaves its region without a lockup latch", TOP,
     [("small_top.def", " ( u_regs.counter\\[1\\]$_DFF_P_ CLK ) + USE SIGNAL", " + USE SIGNAL"),
      ("small_top.def", "( clkbuf_0_core_clk A )", "( clkbuf_0_core_clk A ) ( u_regs.counter\\[1\\]$_DFF_P_ CLK )")],
     "FAIL chain 19: leaves region u_clock.u_regs_gate.u_icg for ungated at u_regs.counter\\[1\\]$_DFF_P_ "
     "without a lockup latch"),
    ("a wire on M8 in a partition", PARTITION,
     [("small_partition.def", "NEW M3 ( 4000 5000 ) ( * 10400 )", "NEW M8 ( 4000 5000 ) ( * 10400 )")],
     "FAIL routing: 1 nets have wires on M8, above M5, scan_in[0] first"),
    ("a partition that starts at 56%", PARTITION,
     [("small_partition.json", '"utilisation": 0.54,', '"utilisation": 0.56,')],
     "FAIL utilisation: the floorplan starts at 0.560, not within 0.01 of 0.54"),
]

failed = []
for level, layout, record in (PARTITION, TOP):
    result = run(level, case, layout, record)
    if result.returncode != 0 or "0 findings" not in result.stdout:
        failed.append(f"the good {level} layout did not pass (exit {result.returncode})")
        print(result.stdout + result.stderr)
    else:
        print(f"good {level} layout: passes")

with tempfile.TemporaryDirectory() as scratch:
    for title, (level, layout, record), edits, expected in bad_cases:
        folder = pathlib.Path(scratch) / title.replace(" ", "_")
        shutil.copytree(case, folder)
        for edited, old, new in edits:
            text = (folder / edited).read_text()
            if text.count(old) != 1:
                failed.append(f"{title}: the text to edit is not in {edited} exactly once")
            (folder / edited).write_text(text.replace(old, new))
        result = run(level, folder, layout, record)
        print(f"bad {level} layout, {title}:")
        print("".join(f"  | {line}\n" for line in result.stdout.splitlines() if line.startswith("FAIL")), end="")
        if result.returncode != 1 or expected not in result.stdout:
            failed.append(f"{title}: exit {result.returncode}, without '{expected}'")
            print(result.stderr, end="")

# a partition whose chain mixes clocks and holds a synchronizer, with a link pin on the south edge
result = subprocess.run(
    [sys.executable, str(root / "scripts/check_floorplan.py"), "link_port", str(case / "mixed_chain.def"),
     "--record", str(case / "mixed_chain.json"), "--settings", str(case / "partition_settings.tcl"), "--lef", *lefs],
    capture_output=True, text=True)
print("bad link_port layout, a chain that mixes clocks:")
print("".join(f"  | {line}\n" for line in result.stdout.splitlines() if line.startswith("FAIL")), end="")
expected = [
    "FAIL pin rx_data[0] is not on the north edge",
    "FAIL chain 0: clocked by ['core_clk', 'rx_clk'], not rx_clk alone",
    "FAIL chain 0: holds synchronizer stage u_rx_fifo.u_write_pointer_sync.stage1",
    "FAIL chain 1: scan_in[1] reaches no scan flop",
]
missing = [line for line in expected if line not in result.stdout]
if result.returncode != 1 or missing:
    failed.append(f"mixed chain: exit {result.returncode}, missing {missing}")

if failed:
    sys.exit("the floorplan check did not behave as expected:\n" + "\n".join(failed))
print(f"the floorplan check passed both good layouts and failed all {len(bad_cases) + 1} bad ones as expected")
