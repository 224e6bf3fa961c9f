Spare cells, release 3.1
========================

Release 3.1 adds spare-cell islands to both levels, so that a small fix after
tape-out can be made on the metal and via layers alone (``doc/plan.rst``, Spare
cells). The spare stage (``flow/spares.tcl``, stage ``6_spares``) runs after the
scan stitch and before detailed placement. Both levels were laid out again at
the grade with it, the lane first and then the top against the 3.1 lane's
views. The figures below come from the development build at ef1c8ea and its
two whole sign-off runs ``lane-3.1`` and ``convolver-3.1`` (``--record``), and
from ``make spares-lane``, ``spares-convolver``, ``flat-timing``,
``clock-reports``, ``lane-gate-report``, ``slvt`` and ``mtbf`` on the same
build. The release run rebuilt the same layouts (``runs/release-3.1.rst``).
The 3.0 figures are those of ``runs/release-3.0.rst``.

The plan against the layout
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - lane
     - top
   * - reach D from the 3.0 margins (plan)
     - 14 um
     - 20 um
   * - farthest register from a full island's centre, routed
     - 12.66 um
     - 19.87 um
   * - islands, all full
     - 42
     - 80
   * - spare cells and island tie cells
     - 798 and 42
     - 1,520 and 80
   * - spare area, share of the level's cell area
     - 120.0 um2, 2.92%
     - 228.6 um2, 6.26%
   * - placed cells without / with spares
     - 23,300 / 24,140 (3.0: 23,353)
     - 25,036 / 26,636 (3.0: 25,919), under 28,000
   * - utilization (sign-off's placement figure)
     - 65.6% to 67.8%
     - cell area 3,474.2 to 3,654.0 um2
   * - spares' leakage at TT (sign-off's power run)
     - 0.278 uW, 0.9% of the lane's 30.8 uW
     - 0.529 uW, 0.02% of the top's 2,651 uW
   * - widest island, cells' bounding box
     - 4.7 x 2.4 um
     - 14.3 x 18.9 um; 19 of 80 wider or taller than 6 um

Every spare input sits on its island's tie net and no spare output is loaded
(``make spares-lane``, ``spares-convolver``: 1,554 and 2,960 spare input pins).
The lane's islands are firm through detailed placement and keep their shape.
At the top they are left to legalization: a run with firm islands there
(below) cost setup and over 300 more cells, and in the narrow channels between
SRAMs and the four rows beside the partition rows legalization spreads 19
islands. Their cells stay full and within reach by the report's measure, but a
fix that uses the far cells of a spread island spends more wire than the reach
allows for. The plan's leakage estimate of 3.5 nW an island was low: sign-off's
power run gives 6.6 nW an island in the lane, as the review found (row W17).

Runs
----

1. Lane and top with the first plan (reach 16 and 24 um, three DFFHQNx1 an
   island, islands left to legalization). The lane signed off at +57.1 ps
   setup; the top came to 68 islands. The netlist that sign-off wrote had a
   net and a cell both named ``spare_K_tie``, which Yosys refuses, so the tie
   nets became ``spare_K_low``.
2. After the plan's review (``doc/design_review.rst``, W1 to W30) the reach was
   taken with x1 drivers at both ends (14 and 20 um) and one flop of each
   island became an SDFHx1. Sign-off's routing check then failed the top on
   eight end-of-line keep-outs on M5, one at the ``traj_data[24]`` pin of every
   partition: the lane's abstract held an obstruction equal to that pin, whose
   line end at the block's edge meets the top's wire. The abstract now drops
   an obstruction that lies within a pin (``flow/common.tcl``).
3. A trial with firm islands at both levels: the lane came out with 23,300
   cells and +19.8 ps at the flow's own aim, better than run 2's 23,997, but
   the top's tree stage stopped on a firm island in its way (``DPL-0033``), and
   with the islands released after detailed placement the top came to 28,094
   placed cells and -29.2 ps at the flow's aim. The lane keeps firm islands,
   and the top leaves them to legalization.
4. The failure-rate study on the 3.0 layouts gave the ingest overflow toggle a
   third flop (``runs/mtbf-1.rst``). Only the top's netlist changed, and the
   lane's routed DEF came out byte-identical. Both levels signed off.

Limiting paths before and after
-------------------------------

Worst slack in ps by class of path, from ``python3 flow/slack_classes.py`` on
each sign-off folder, at SS for setup and FF for hold, functional mode.

.. list-table:: Lane
   :header-rows: 1
   :widths: 46 18 18 18

   * - class
     - check
     - 3.0
     - 3.1
   * - ports
     - setup
     - +38.4
     - +52.9
   * - registers, CORE_CLK
     - setup
     - +83.9
     - +93.1
   * - crossing bounds
     - setup
     - +62.0
     - +73.5
   * - reset recovery and removal
     - setup
     - +59.6
     - +62.1
   * - gate enables
     - setup
     - +243.6
     - +272.6
   * - registers, CORE_CLK
     - hold
     - +10.3
     - +10.3
   * - ports
     - hold
     - +18.9
     - +16.7
   * - registers, LANE_CLK
     - hold
     - +14.2
     - +14.3

.. list-table:: Top, lanes by their views
   :header-rows: 1
   :widths: 46 18 18 18

   * - class
     - check
     - 3.0
     - 3.1
   * - partition pins (lane view)
     - setup
     - +51.7
     - +76.0
   * - ports
     - setup
     - +57.0
     - +68.4
   * - registers, CORE_CLK
     - setup
     - +133.1
     - +114.1
   * - SRAM pins (typical view)
     - setup
     - +158.7
     - +213.8
   * - registers, CORE_CLK
     - hold
     - +16.3
     - +17.9
   * - ports
     - hold
     - +43.8
     - +30.7
   * - partition pins (lane view)
     - hold
     - +36.0
     - +31.6
   * - SRAM pins (typical view)
     - hold
     - +42.8
     - +38.2

The limiting classes are the same as at 3.0, and none lost more than 19 ps.
The spares add no timed endpoint: the lane times 23,938 endpoints in both
releases.

Within the 3.1 run, the spare stage itself
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage logs of the release run (``runs/release-3.1.rst``) give the flow's
own worst setup slack at its aim, which reads more pessimistically than
sign-off, just before the spare stage, just after it, and after detailed
placement with its repair:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - stage
     - lane
     - top
   * - ``6_scan_stitch``, no spares
     - -38.4 ps, ``spine_sample[87]`` to ``cluster[3].mac.thrice_i[11]``
     - -944.8 ps, ``history.hold_q[592]`` to ``scan_out[1]``
   * - ``6_spares``, islands placed
     - -40.8 ps, the same path
     - -941.3 ps, the same path
   * - ``7_place``, repaired and legal
     - +27.2 ps, ``cluster[3].mac.once_q[2]`` to
       ``cluster[3].mac.qi_low[17]``
     - -34.9 ps, ``history.hold_q[592]`` to ``scan_out[1]``
   * - ``11_route``
     - +19.8 ps
     - -13.8 ps (sign-off: +68.4 ps)

Placing the islands moved the lane's worst path by 2.4 ps and the top's by
3.5 ps the other way; the same paths lead before and after, and the repair of
detailed placement settles both. Both stages come after the scan stitch and
before that repair, so their figures stand far below the routed ones.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - 3.0
     - 3.1
   * - sign-off setup / hold, lane
     - +38.4 / +10.3 ps
     - +52.9 / +10.3 ps
   * - sign-off setup / hold, top
     - +51.7 / +16.3 ps
     - +68.4 / +17.9 ps
   * - flat setup / hold, worst
     - +58.0 / +10.4 ps
     - +58.9 / +10.3 ps
   * - minimum period of the lane's view for ``core_clk``
     - 804.0 ps
     - 801.9 ps
   * - hold buffers, lane / top (repair's and crossing holds in the routed DEF)
     - 2,249 / 2,250
     - 2,113 / 1,839
   * - placed cells without spares, lane / top
     - 23,353 / 25,919
     - 23,300 / 25,036
   * - placed cells with spares, lane / top
     - as above
     - 24,140 / 26,636
   * - cell area, lane / top
     - 3,985.3 / 3,474.2 um2
     - 4,116.5 / 3,654.0 um2
   * - SLVT share, lane / top / chip
     - 12.4% / 20.5% / 13.4%
     - 11.4% / 18.0% / 12.2%
   * - insertion, pin to any flop / inside a partition
     - 405.7 / 196.1 ps
     - 391.0 / 180.6 ps
   * - skew across the boundary / inside a partition, func
     - 23.0 / 19.1 ps
     - 12.1 / 17.0 ps
   * - skew across the boundary / inside a partition, shift
     - 23.0 / 27.6 ps
     - 12.3 / 19.7 ps
   * - trunk to the partition pins, spread there
     - 207.4 ps, 3.3 ps
     - 212.4 ps, 1.4 ps
   * - 13 gate enables, worst setup / hold
     - +232.8 / +133.6 ps
     - +258.5 / +122.5 ps
   * - the lane's 60 gate enables, worst setup / hold
     - +170.2 / +80.8 ps
     - +207.4 / +77.7 ps
   * - power at the workload, lane / top
     - 12.11 / 183.6 mW
     - 12.20 / 184.6 mW
   * - leakage, lane / top
     - 0.031 / 2.657 mW
     - 0.031 / 2.651 mW
   * - static IR drop, worst rail, lane / top
     - 0.42% / 0.94%
     - 0.34% / 1.76%

The top's worst drop rose to 1.76% of its 1.8% share, on VSS. The 33 worst
pins lie in the four placement rows between lane 7's partition row and its
SRAM row (x 200 to 230 um), where island 61 sits and the cells that it
displaced, a clock leaf buffer among them, draw from rails that few straps
reach. In 3.0 the worst pins were in the same kind of rows in the north half.
It is the top's thinnest margin of this release.

Not covered
-----------

- No fix was made on the spares, so the procedure and the frozen table of the
  plan have not been run (review rows W3, W4, W6, W8 to W11, W15, W22 to W24).
- The reach is a wire estimate from the kit's average signal wire and x1
  drivers. No trial patch was timed.
- The islands' stuck-at faults are not counted in any fault run; none is part
  of this release.
