import re
import sys

import pya

# klayout -zz -r read_back_gds.py -rd gds=... -rd top=... -rd lef=... -rd blocks="LEF..." -rd label=... -rd report=...
failed = False
out = open(report, "a")


def row(check, measured, passed):
    global failed
    failed = failed or not passed
    out.write(f"{label:<34} {check:<44} {measured:<44} {'pass' if passed else 'FAIL'}\n")
    out.flush()


def note(check, text):
    out.write(f"{label:<34} {'note: ' + check:<44} {text}\n")
    out.flush()


def macro(path):
    """name, size and outline rectangles (the obstructions of the first layer) of a LEF abstract"""
    text = open(path).read()
    name = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
    obstructions = text[text.index("  OBS"):] if "  OBS" in text else ""
    first = re.search(r"LAYER \S+ ;\n((?:\s+RECT[^\n]+\n)+)", obstructions)
    rectangles = [tuple(float(value) for value in line.split()[1:5]) for line in first.group(1).strip().splitlines()] if first else []
    return name, width, height, rectangles


layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    row("GDS read", f"cannot read: {str(error)[:30]}", False)
    sys.exit(1)
row("GDS read", f"{layout.cells()} cells", layout.cells() > 0)

tops = [cell.name for cell in layout.top_cells()]
row("top cell", ", ".join(tops)[:44], tops == [top])
if tops != [top]:
    sys.exit(1)
cell = layout.cell(top)

# the outline: the layout fills the abstract's box, and no drawn shape lies outside its obstructions
name, width, height, outline = macro(lef)
box = cell.dbbox()
row("outline against the LEF", f"{box.width():.3f} x {box.height():.3f} um, LEF {width:.3f} x {height:.3f}",
    name == top and abs(box.left) < 0.001 and abs(box.bottom) < 0.001 and abs(box.width() - width) < 0.001 and
    abs(box.height() - height) < 0.001)
free = pya.Region(pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)))
free -= pya.Region([pya.Box(*(round(value / layout.dbu) for value in rectangle)) for rectangle in outline])
outside = 0
if not free.is_empty():
    for index in layout.layer_indexes():
        outside += (pya.Region(cell.begin_shapes_rec_overlapping(index, free.bbox())) & free).count()
row("drawn shapes outside the outline", f"{outside} in {free.area() * layout.dbu ** 2:.0f} um2 left open", outside == 0)

# each hardened block: its cell placed, with a layout of its abstract's size
for path in blocks.split():
    name, width, height, _ = macro(path)
    block = layout.cell(name)
    if block is None:
        row(f"block {name}", "no cell", False)
        continue
    placed = sum(instance.size() for instance in cell.each_inst() if instance.cell_index == block.cell_index())
    size = block.dbbox()
    row(f"block {name}", f"{placed} in the top, {size.width():.3f} x {size.height():.3f} um",
        not block.is_empty() and placed > 0 and abs(size.width() - width) < 0.001 and abs(size.height() - height) < 0.001)

empty = sorted(other.name for other in layout.each_cell() if other.is_empty())
if empty:
    note("cells without layout", ", ".join(empty))
out.close()
sys.exit(1 if failed else 0)
