First route of the lane
=======================

The lane was taken from detailed placement through the clock trees, global and
detailed routing, fillers, the GDS merge and its SS, TT and FF timing views, at
commit e56ae2b with 8 threads. Each stage after placement takes under two
minutes: the tree and its repair 1:45, global route 0:29, fillers 0:09, detailed
route with the repair on extracted wires 0:36, the GDS 0:08 and each view 0:10.

Clock trees
-----------

Both trees are built from their pins with BUFx12f LVT cells, clock wires
estimated on M5 and skew bounded at 40 ps. The core tree reads 163 to 166 ps
from the pin at SS by the tree builder's estimate, with 2.9 ps of skew. Sign-off
reads a mean arrival of 147 ps at SS, 12.9 ps of skew and 27 ps of clock slew.

In shift both clock pins carry SCAN_CLK, so the LANE_CLK tree was first delayed
at its root until it met the CORE_CLK mean within 10 ps. After a change of the
output side, the third root buffer put it 11.3 ps late, and the inputs on
ctrl_enable then missed shift hold at the lane-clocked synchronizers::

    ctrl_enable -> output_side.enable_port_sync.second/SETN   -5.1 ps  (shift, FF, removal)
    ctrl_enable -> output_side.enable_sync.stage_q[0]/D       -3.0 ps  (shift, FF)

Hold repair could not add delay there, because the functional crossing bound
counts ctrl_enable from 765 ps (165 ps of reference latency and the 600 ps port
budget) against 904 ps, which left about 25 ps of setup slack. We now stop the
LANE_CLK tree about 15 ps ahead of the CORE_CLK mean (12.8 ps after two
buffers), which gives these inputs the hold slack without taking setup, and
keeps the lane's port registers well inside the 30 ps that sign-off allows
around the mean.

Ports and hold
--------------

Sign-off's electrical check first found two inputs that reach registers straight
from the pin (lane_rst_n, scan_in[4]), and after the output change 34 ports,
the lane_data outputs now being driven by NOR2 gates. Every such port now gets
a buffer of its own after the tree's repair.

The extracted routes read some scan paths a few ps shorter than the estimates,
so the worst hold after routing was +3.6 ps. A hold repair on the extracted
routes (325 buffers, 0.6% of the area) lifts it to +11.8 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - other
   * - detailed placement, ideal clocks
     - +43.1
     - 0
     - not run
     - 24,937 cells before the tree
   * - clock trees and repair
     - +6.8
     - 0
     - +5.8
     - 38 port buffers
   * - global route and repair
     - +1.1
     - 0
     - +10.6
     - no overflow, 24.9% of the tracks
   * - detailed route and repair
     - +19.0
     - 0
     - +11.8
     - 0 router markers, 0 antenna faults
   * - sign-off, slack, clocks and electrical
     - +27.9
     - 0
     - +12.3
     - all three pass

Hold is the worst over func and shift at SS and FF. The routed lane holds 26,077
cells (3.9% SLVT) on 4,156 um2, and no M6 wire lies in the reserved bands.

Whole sign-off run
------------------

A whole sign-off run on this layout passed every layout and deck check: routing
with no marker, DRC with no marker outside the 13 rules that stock blocks break
(14,363 markers there), LVS by trace, the grid, antennas (the kit has none),
parasitics and corners. At the workload's activity the lane draws 17.8 mW, and
the static drop is 2.3 mV, 0.33% of the supply against the lane's 0.7%. The
equivalence of the routed netlist with the RTL passed with scan_en at 0.

Not passed or not checked
-------------------------

- Gate-level simulation fails in the top's bench, on the sequencer's slot
  assertion and an unknown event code in the FIFO run, for the synthesized and
  the routed netlist alike. These are listed as open.
- The crossings check still finds the LANE_CLK chain ending on the middle stage
  of a write-pointer synchronizer.
- The views have not been read by the top yet, which still takes the placed
  lane's abstract.
- The run has not been recorded with ``--record``.
