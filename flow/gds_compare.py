"""Compare the top cell's own layout in two GDS files, and every cell below it but the changed ones.

Run by KLayout: klayout -zz -rd before=A.gds -rd after=B.gds -rd changed="lane" -r flow/gds_compare.py
Exits 1 on any difference outside the changed cells or on a file that can't be read.
"""

import sys

import pya


def fail(message):
    print(f"gds_compare: FAIL {message}")
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def instances(layout, cell):
    placed = []
    for instance in cell.each_inst():
        placed.append((layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size()))
    return sorted(placed)


def shape_differences(layout_a, cell_a, layout_b, cell_b):
    layers = {(info.layer, info.datatype) for info in layout_a.layer_infos()}
    layers |= {(info.layer, info.datatype) for info in layout_b.layer_infos()}
    differences = []
    for layer, datatype in sorted(layers):
        region_a = pya.Region()
        region_b = pya.Region()
        index_a = layout_a.find_layer(layer, datatype)
        index_b = layout_b.find_layer(layer, datatype)
        if index_a is not None:
            region_a = pya.Region(cell_a.shapes(index_a))
        if index_b is not None:
            region_b = pya.Region(cell_b.shapes(index_b))
        texts_a = sorted(str(shape.text) for shape in cell_a.shapes(index_a).each() if shape.is_text()) if index_a is not None else []
        texts_b = sorted(str(shape.text) for shape in cell_b.shapes(index_b).each() if shape.is_text()) if index_b is not None else []
        if not (region_a ^ region_b).is_empty() or texts_a != texts_b:
            differences.append(f"{layer}/{datatype}")
    return differences


# INPUTS
changed = set(globals().get("changed", "").split())
before = read(globals()["before"])
after = read(globals()["after"])
top_before = before.top_cells()[0]
top_after = after.top_cells()[0]
if top_before.name != top_after.name:
    fail(f"top cell {top_before.name} became {top_after.name}")
if before.dbu != after.dbu:
    fail(f"database unit {before.dbu} became {after.dbu}")

# TOP CELL
# Its own shapes, text included, layer by layer, and every instance with its
# transformation.
layers = shape_differences(before, top_before, after, top_after)
if layers:
    fail(f"{top_before.name}'s own shapes differ on layers {', '.join(layers)}")
placed = instances(before, top_before)
if placed != instances(after, top_after):
    fail(f"{top_before.name}'s instances differ")
if top_before.bbox() != top_after.bbox():
    fail(f"{top_before.name}'s outline {top_before.bbox()} became {top_after.bbox()}")

# CELLS BELOW
# Each cell that the top places, the changed ones aside, must be the same down to
# its leaves.
compared = 0
for name in sorted({entry[0] for entry in placed} - changed):
    cell_before = before.cell(name)
    cell_after = after.cell(name)
    if cell_after is None:
        fail(f"cell {name} is missing")
    layers = shape_differences(before, cell_before, after, cell_after)
    if layers:
        fail(f"cell {name} differs on layers {', '.join(layers)}")
    if instances(before, cell_before) != instances(after, cell_after):
        fail(f"cell {name}'s instances differ")
    compared += 1

changed_seen = sorted(changed & {entry[0] for entry in placed})
print(f"gds_compare: {top_before.name}: {len(placed)} instances and its own shapes as before, "
      f"{compared} cells placed by it as before, changed: {' '.join(changed_seen) or 'none'}")
print("gds_compare: PASS")
