"""Compare the geometry of two GDS files cell by cell, ignoring record dates.

Run by KLayout: klayout -zz -rd first=A.gds -rd second=B.gds -r flow/gds_compare.py
Ends with GDS SAME or GDS DIFFERENT, and exits 1 on a difference or an unreadable file.
"""

import sys

import pya

layouts = []
for path in (first, second):  # noqa: F821
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"GDS DIFFERENT: cannot read {path}: {error}")
        sys.exit(1)
    layouts.append(layout)

difference = pya.LayoutDiff()
same = difference.compare(layouts[0], layouts[1], pya.LayoutDiff.Verbose)
cells = [layout.cells() for layout in layouts]
tops = [layout.top_cell().name for layout in layouts]
print(f"gds compare: top cells {tops[0]} and {tops[1]}, {cells[0]} and {cells[1]} cells")
if not same:
    print("GDS DIFFERENT")
    sys.exit(1)
print("GDS SAME")
