import os
import re
import sys

import pya

# klayout -zz -r stream.py -rd def_file=... -rd top=... -rd out=...; lists from the environment
tech_file = os.environ["KLAYOUT_TECH"]
lef_files = os.environ["LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split()
block_gds = os.environ["BLOCK_GDS"].split()
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# the lef files are given with full paths, since the technology's own count from the def's folder
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cells keep their vias; their abstract shapes from the lef make way for the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# a hardened block's own gds replaces its abstract; the kit's cells inside it are the same layouts
# as those read above, so they replace them unchanged
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_gds:
    layout.read(path, block_options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.fullmatch(cell.name):
            print(f"cell {cell.name} has no layout, as allowed")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

merged.write(out)
print(f"wrote {out}: {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
