Top IR drop
===========

The first power and drop analysis of the routed top (top-trunk-1) failed both
rails. At 228 mW, with each bump a single feed point on an M9 strap, the report
read::

  fail drop/VDD: 9.6924 % (at most 1.8), 67.8 mV at lanes[7].partition (237.429, 60.123)
  fail drop/VSS: 7.4981 % (at most 1.8), 52.5 mV at max_length5737 (85.617, 118.8)

Cause
-----

The drop was spread over the whole die. No pin on VDD was less than 40 mV below
the supply, and it grew by about 20 mV from west to east, away from the last
column of VDD bumps. The partitions, the SRAMs and the spine all showed the
same floor, so the loss lay in the M8 and M9 mesh above them and not in the M7
straps, the via stacks or the SRAM grids. With 1.6 um straps every 25 um on
both layers, about 9 mA per bump left through a 1.6 um square of 0.4 ohm/sq
metal and ran 12 um along one strap before it reached a crossing. The
strongest M9 segment beside a feed point carried 12.7 mA.

Fix
---

Signals stop at M7, so M8 and M9 are free for the grid. The kit allows at most
2 um of width on them, so the mesh was made denser rather than wider. It now
has 2 um straps at the 1 um wide-metal spacing, a VDD and VSS pair every 6 um,
on both layers. Each rail gets a third of each layer instead of 6%.

The bumps stay on the plan's 50 um grid, at the same centres as before. A bump
is a 16 um pad, which lands on the two straps of its rail under it. It is
therefore fed at five points 3 um apart along each of those straps, and no
longer at one point. The M7 straps, the partitions' via stacks and the signal
routing did not change.

Results
-------

The top was rerun from its grid to the route with the same netlist and floorplan.
The router left no markers. The routing check shows the same 16 end-of-line markers on M5
at the partitions' traj_data[57] pins as before, which stay on the pending list.

.. list-table::
   :header-rows: 1

   * - figure
     - before (top-trunk-1)
     - after
   * - drop VDD
     - 9.69% (67.8 mV)
     - 0.66% (4.6 mV)
   * - drop VSS
     - 7.50% (52.5 mV)
     - 0.93% (6.5 mV)
   * - setup, func SS (ps)
     - +102.9
     - +104.4
   * - hold, func FF (ps)
     - +15.0
     - +18.8
   * - router markers
     - 0
     - 0

The drop figures come from ``signoff run --only power,ir`` and the timing from
``--only timing,routing``. Only those checks were run on the new layout. The
GDS, DRC and LVS of the new grid were not checked.
