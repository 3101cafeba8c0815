import hashlib
import json
import re
import subprocess
import sys
import textwrap
import time
from pathlib import Path

if len(sys.argv) != 5:
    sys.exit("usage: manifest.py HANDOFF_DIR SIGNOFF_DIR BUILD_DIR READ_BACK_REPORT")
handoff, signoff, build, read_back = (Path(argument) for argument in sys.argv[1:])
work = handoff / "work"


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# the command and sources of each file, as its make rule recorded them
records = {}
for record in sorted((work / "records").glob("*")):
    name, command, made_at, sources = record.read_text().rstrip("\n").split("\t")
    records[name] = (command, made_at, sources)
files = sorted(path.relative_to(handoff).as_posix() for path in handoff.rglob("*")
               if path.is_file() and work not in path.parents and path.name != "manifest.txt")
unrecorded = [name for name in files if name not in records]
missing = [name for name in records if not (handoff / name).is_file()]
if unrecorded or missing:
    sys.exit(f"manifest: files without a record {unrecorded}, records without a file {missing}")

commit = git("rev-parse", "HEAD").strip()
subject = git("log", "-1", "--format=%s").strip()
changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line.strip()]
state = "with uncommitted changes to " + ", ".join(line[3:] for line in changed) if changed else "clean"

# the layouts that sign-off judged must be the ones the views come from; its report names them
# from the project's root, where build/ stands for the build folder
verdicts = []
judged = []
corner_notes = set()
sources = set()
changed_sources = set()
for level in ("link_port", "cardston_nic"):
    report = json.loads((signoff / level / "report.json").read_text())
    verdicts.append(f"{level} {report['verdict']}{' (release bars)' if report.get('release') else ''}")
    for name, recorded in report["inputs"].items():
        if not name.startswith(f"build/{level}/final/"):
            continue
        path = build / Path(name).relative_to("build")
        if not path.is_file() or digest(path) != recorded:
            sys.exit(f"manifest: {path} is not the file that sign-off of {level} judged")
        judged.append(path.name)
    for name, recorded in report["inputs"].items():
        if not name.startswith("build/"):
            sources.add(name)
            if not Path(name).is_file() or digest(Path(name)) != recorded:
                changed_sources.add(name)
    corner_notes.update(report["checks"].get("corners", {}).get("notes", []))
    corner_notes.update(f"{level}: {item['text']}" for item in report["checks"].get("corners", {}).get("items", [])
                        if item["name"] == "wires/func")
if not judged:
    sys.exit("manifest: sign-off's reports name no final layout")

if read_back.is_file():
    rows = read_back.read_text().splitlines()[1:]
    passed = sum(1 for row in rows if row.endswith(" pass"))
    failed = sum(1 for row in rows if row.endswith(" FAIL"))
    checked = f"{passed} checks passed, {failed} failed ({read_back.name})"
else:
    checked = "not run"

trunk = (handoff / "cardston_nic" / "trunk_report.txt").read_text().splitlines()[1:]
missed = [row[:58].strip() for row in trunk if row.rstrip().endswith("FAIL")]
trunk_verdict = (f"{sum(1 for row in trunk if row.rstrip().endswith('pass'))} targets met, {len(missed)} missed"
                 + (f" ({'; '.join(missed)})" if missed else ""))

# the single rule set that sign-off extracted with, from its own parasitics script
rules = set()
for level in ("link_port", "cardston_nic"):
    script = (signoff / level / "parasitics" / "SS.tcl").read_text()
    found = re.search(r'set ::so::rules "([^"]+)"', script)
    if not found:
        sys.exit(f"manifest: no rules file in {signoff / level / 'parasitics' / 'SS.tcl'}")
    rules.add(found.group(1))

# the top's outline and bump sites, from its abstract
lef = (handoff / "cardston_nic" / "cardston_nic.lef").read_text()
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups()
obstructions = lef[lef.index("  OBS"):]
first_layer = re.search(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]+\n)+)", obstructions)
outline = [tuple(row.split()[1:5]) for row in first_layer.group(2).strip().splitlines()]
supplies = {net: len(re.findall(r"^    PORT", re.search(rf"  PIN {net}\n(.*?)  END {net}", lef, re.S).group(1), re.M))
            for net in ("VDD", "VSS")}

lines = [
    "Cardston-NIC hand-off views",
    "",
    f"Written by make handoff at commit {commit} ({subject}), worktree {state}, "
    f"{time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}. Each file below names the commit at which make "
    "handoff made or copied it, with -dirty where the worktree had uncommitted changes.",
    f"Sign-off of the layouts: {', '.join(verdicts)}; the views come from the files it judged "
    f"({', '.join(judged)}).",
    f"Sign-off read {len(sources)} source files of the project; "
    + (f"these differ now: {', '.join(sorted(changed_sources))}." if changed_sources else "all equal those of this commit."),
    f"Read-back with openroad, sta and KLayout: {checked}.",
    f"Trunk report of the routed top: {trunk_verdict}.",
]
lines = [textwrap.fill(line, 100, break_on_hyphens=False) if line else line for line in lines]
lines += ["", f"{'file':<38} {'sha256':<16} {'bytes':>10}  {'commit':<18} made by, from"]
for name in files:
    path = handoff / name
    command, made_at, sources = records[name]
    lines.append(f"{name:<38} {digest(path)[:16]:<16} {path.stat().st_size:>10}  {made_at:<18} {command}")
    lines.append(f"{'':<87} from {sources}")

notes = [
    f"Parasitics: the kit has one set of RC rules ({', '.join(sorted(rules))}), with no maximum or minimum "
    "RC corner. Sign-off extracts each level once with it and times the slow, typical and fast corners on "
    "that extraction, so its three files are equal; link_port.spef and cardston_nic.spef are those "
    "extractions and stand for all three corners. Sign-off's reports: " + "; ".join(sorted(corner_notes)) + ".",
    "Liberty: the kit's SS (0.63 V, 100 C), TT and FF cell views; the SRAMs have a typical view only, so "
    "figures through them are estimates. The block views are timing models written from the functional "
    "constraints without the driving cells, one corner a session. They leave out exceptions given with "
    "-through or -to, so a model can be tighter than the layout.",
    "SDC: plain SDC written from the routed layout. Each port budget counts from the register clock pin "
    "nearest the mean clock arrival at all three corners, where sign-off picks one in each corner's session. "
    "In shift mode the kit's clock gate model passes no rising edge in OpenSTA while scan_en holds it on, so "
    "registers behind a gate, and ports budgeted against them, are untimed there; sign-off times them with "
    "the gate's clock arc unconditional. The shift constraints' reference pins are therefore chosen among "
    "the registers that OpenSTA times there, and can differ from sign-off's. read_back.txt notes how many "
    "endpoints OpenSTA leaves unconstrained in each mode and corner.",
    f"LEF of the top: SIZE {size[0]} x {size[1]} um is the bounding box of the L. The kit's technology has "
    "no overlap layer, so the outline is given by the obstructions, which cover "
    + " and ".join(f"({x0}, {y0}) to ({x1}, {y1})" for x0, y0, x1, y1 in outline)
    + f" um and leave the notch open. VDD and VSS are pins on the M9 straps at the {supplies['VDD']} and "
    f"{supplies['VSS']} bump sites that the IR drop figures assume.",
    "GDS: the kit's SRAMs (fakeram_256x128, fakeregfile_128x64) have no layout, so their cells are empty.",
    "Netlists: without taps, fill and decaps, and without supply connections.",
]
lines += ["", "Notes", ""]
lines += [textwrap.fill(note, 100, initial_indent="- ", subsequent_indent="  ", break_on_hyphens=False) for note in notes]
(handoff / "manifest.txt").write_text("\n".join(lines) + "\n")
print(f"manifest: {len(files)} files, commit {commit[:12]} ({state})")
