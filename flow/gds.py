"""Stream a routed DEF to GDS with the layouts of its cells, by the platform's layer map.

Run by KLayout: klayout -zz -rd def=D -rd out=O -rd tech=LYT -rd lefs="..." -rd cells="..." -r flow/gds.py
An optional -rd blackboxes="PATTERN ..." names cells that have no layout and stay empty.
"""

import fnmatch
import sys

import pya

# INPUTS
# The LEF files are named in full, because the technology file's own LEF paths count
# from the folder of the DEF, and vias go missing with only a warning otherwise.
def_file = globals()["def"]
lefs = lefs.split()
cell_files = cells.split()
empty_allowed = globals().get("blackboxes", "").split()
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 2

# LAYOUT
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0]

# A hardened block's GDS holds its own copies of the kit's cells, which are taken
# once, from the file that comes first.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cell_files:
    layout.read(path, cell_options)

# Every cell placed in the design must have come with a layout.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if (cell.is_empty() or cell.is_ghost_cell()) and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_allowed):
        empty.append(cell.name)
if empty:
    print(f"gds: {len(empty)} cells without a layout, such as {', '.join(sorted(empty)[:5])}")
    sys.exit(1)

# PINS
# The block's pin shapes are also drawn as metal, so that a parent's wires that end
# on a pin join the block's metal. Cells keep their own layouts unchanged.
copied = 0
for info in layout.layer_infos():
    metal = layout.find_layer(info.layer, 0)
    if info.datatype != 251 or metal is None:
        continue
    shapes = top.shapes(layout.layer(info))
    copied += shapes.size()
    top.shapes(metal).insert(shapes)

# OUTPUT
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"gds: {top.name} with {len(top.called_cells())} cells, {copied} pin shapes drawn as metal, written to {out}")
