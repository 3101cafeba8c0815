"""Runs the floorplan check on a layout that breaks the chain and pin rules, and expects it to fail."""
import pathlib
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent
case = root / "tests/cases/floorplan_check"
lefs = sys.argv[1:]
run = subprocess.run(
    [sys.executable, str(root / "scripts/check_floorplan.py"), str(case / "mixed_chain.def"),
     str(case / "mixed_chain.json"), str(root / "flow/link_port/layers.tcl"), *lefs],
    capture_output=True, text=True)
print("".join(f"  bad layout | {line}\n" for line in run.stdout.splitlines()), end="")
expected = [
    "FAIL pin rx_data[0] is not on the north edge",
    "FAIL chain 0: clocked by ['core_clk', 'rx_clk'], not rx_clk alone",
    "FAIL chain 0: holds synchronizer stage u_rx_fifo.u_write_pointer_sync.stage1",
    "FAIL chain 1: scan_in[1] reaches no scan flop",
]
missing = [line for line in expected if line not in run.stdout]
if run.returncode != 1 or missing:
    sys.exit(f"the check did not fail as expected (exit {run.returncode}); missing: {missing}")
print("the check failed on the bad layout as expected")
