"""Write a copy of a GDS with the first shape of its top cell's first non-empty layer removed.

Run by KLayout: klayout -zz -rd in=A.gds -rd out=B.gds -r tests/cases/gds_bad/remove_shape.py
"""

import pya

layout = pya.Layout()
layout.read(globals()["in"])
top = layout.top_cell()
layer = next(index for index in layout.layer_indexes() if not top.shapes(index).is_empty())
shape = next(iter(top.shapes(layer).each()))
top.shapes(layer).erase(shape)
layout.write(out)  # noqa: F821
print(f"removed one shape from layer {layout.get_info(layer)} of {top.name}")
