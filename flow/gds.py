import os
import sys

import klayout.db as db

design = os.environ["DESIGN_TOP"]
def_file = os.environ["FINAL_DEF"]
gds_file = os.environ["FINAL_GDS"]
lef_files = [os.path.abspath(os.environ[name]) for name in ("TECH_LEF", "CELL_LEF", "MACRO_LEF")]
cell_layouts = [os.path.abspath(path) for path in os.environ["CELL_GDS"].split()]

# LAYOUT FROM DEF
# The LEF files are given with absolute paths, because the technology file names them relative to the
# DEF's folder and a miss there only warns.
technology = db.Technology()
technology.load(os.environ["LAYER_TECHNOLOGY"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = True

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"GDS FAIL: {def_file} has no cell {design}")

# CELL LAYOUTS
# The DEF reader fills every library cell with its LEF abstract. These are emptied and the drawn
# layouts read in their place.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = [cell.name for cell in top.each_child_cell() if layout.cell(cell).is_empty()]
if empty:
    sys.exit("GDS FAIL: no layout for " + " ".join(sorted(layout.cell(index).name for index in empty)))

# PIN SHAPES
# Block pins come out on datatype 16. A copy goes to datatype 20, where the chip top's wires and the
# rule deck look for the metal.
copied = 0
for number in range(68, 73):
    source = layout.find_layer(number, 16)
    if source is None:
        continue
    target = layout.layer(number, 20)
    shapes = top.shapes(source)
    copied += shapes.size()
    top.shapes(target).insert(shapes)
if copied == 0:
    sys.exit("GDS FAIL: no pin shapes on datatype 16")

layout.write(gds_file)
print(f"wrote {gds_file}: {len(list(top.each_child_cell()))} cells, {copied} pin shapes copied to datatype 20")
