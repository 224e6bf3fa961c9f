"""Write a copy of a GDS with one wire of the top cell moved by 10 database units.

Run by KLayout: klayout -zz -rd input=A.gds -rd output=B.gds -rd layer=30 -r move_shape.py
"""

import pya

layout = pya.Layout()
layout.read(globals()["input"])
top = layout.top_cells()[0]
index = layout.find_layer(int(globals()["layer"]), 0)
shape = next(iter(top.shapes(index).each()))
shape.transform(pya.Trans(10, 0))
layout.write(globals()["output"])
print(f"move_shape: moved one shape of {top.name} on layer {globals()['layer']}/0")
