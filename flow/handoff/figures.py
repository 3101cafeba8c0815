import json
import sys
from pathlib import Path

if len(sys.argv) < 3:
    sys.exit("usage: figures.py OUTPUT REPORT_JSON...")
output = Path(sys.argv[1])
reports = {}
for path in sys.argv[2:]:
    report = json.loads(Path(path).read_text())
    reports[report["name"]] = (path, report)

rows = [
    ("sign-off verdict", None, None),
    ("power, total (mW)", "power_mw", 2),
    ("  internal", "internal_power_mw", 2),
    ("  switching", "switching_power_mw", 2),
    ("  leakage", "leakage_power_mw", 3),
    ("  clock network", "clock_power_mw", 2),
    ("  sequential cells", "sequential_power_mw", 2),
    ("  combinational cells", "combinational_power_mw", 2),
    ("  SRAMs and partitions", "macro_power_mw", 2),
    ("workload length (ns)", "workload_ns", 1),
    ("workload energy (nJ)", "workload_energy_nj", 2),
    ("static IR drop, worst rail (%)", "ir_drop_pct", 3),
    ("static IR drop, worst rail (mV)", "ir_drop_mv", 2),
]
names = list(reports)
lines = ["Static IR drop and power of the release run, from sign-off's reports", ""]
lines.append(f"{'':<34}" + "".join(f"{name:>16}" for name in names))
missing = []
for label, figure, digits in rows:
    cells = []
    for name in names:
        report = reports[name][1]
        if figure is None:
            cells.append(report["verdict"])
        elif figure in report["figures"]:
            cells.append(f"{report['figures'][figure]:.{digits}f}")
        else:
            missing.append(f"{name}: {figure}")
            cells.append("-")
    lines.append(f"{label:<34}" + "".join(f"{cell:>16}" for cell in cells))
if missing:
    sys.exit("figures missing from the reports: " + ", ".join(missing))

# the conditions of each figure, as the checks state them
for name in names:
    path, report = reports[name]
    lines += ["", f"{name} ({path}):"]
    for check in ("power", "ir"):
        if check not in report["checks"]:
            sys.exit(f"{path}: no {check} check")
        entry = report["checks"][check]
        for item in entry["items"]:
            if item["name"] == "total" or item["name"].startswith("drop/"):
                lines.append(f"  {check} {item['name']}: {item['text']} ({item['status']})")
        for note in entry.get("notes", []):
            lines.append(f"  {check} note: {note}")
output.write_text("\n".join(lines) + "\n")
print(f"{output}: power and IR drop of {', '.join(names)}")
