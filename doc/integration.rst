Integration notes
=================

The ``convolver`` block is the channel-emulation core of the emulator chip,
which carries four of them. Each is a hard macro in ASAP7 that holds the top's
own logic, 20 SRAMs (``fakeram_256x64``) and eight copies of the hardened
``lane`` partition. Its core runs at 1105.92 MHz, or at 1216.512 MHz in the
speed grade of releases 3.0 to 3.4. The block's behaviour at
its ports is given in the interface note (Convolver interface), and these
notes cover what the chip needs around it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - outline
     - 268.38 x 338.04 um (90,723 um2), origin at the lower left corner
   * - contents
     - 27,499 placed cells of the top, 1,700 of them spares, 20 SRAMs,
       eight lanes of 24,140 cells, 840 of them spares (release 3.4)
   * - registers
     - 51,509 (3,981 in the top, 5,941 in each lane), 51,320 of them on 43 scan
       chains (releases 3.1 and 3.2; spare flops not counted)
   * - signal pins
     - 501, on the west, north and south edges
   * - supply
     - VDD and VSS at 0.7 V, with their pins on the M9 straps
   * - clock pins
     - ``core_clk``, ``in_clk``, ``lane_clk0`` to ``lane_clk7``
   * - layers
     - signals on M2 to M7, supply mesh on M8 and M9
   * - power
     - 192.5 mW at TT with the workload's activity and every clock at the
       grade (release 3.4; 192.2 mW in 3.3). With the core clock alone at the grade and the
       other clocks at the specification's rates, releases 3.2, 3.1 and 3.0
       gave 184.3, 184.6 and 183.6 mW, and release 2.0 178.7 mW at
       1105.92 MHz. The SRAMs' share is an estimate, see Views

Figures in these notes come from release 1.0 (commit 19b2ad2,
``runs/release-1.0.rst``), which rebuilt both levels from an empty build folder
and signed each off whole under the release bars, unless they name release 1.1,
2.0 (commit e208c03, ``runs/release-2.0.rst``), 3.0 (commit 5dac717,
``runs/release-3.0.rst``), 3.1 (commit ef1c8ea, ``runs/release-3.1.rst``),
3.2 (commit 024d3ad, ``runs/release-3.2.rst``), 3.3 (commit bd5fa6a,
``runs/release-3.3.rst``) or 3.4 (commit abdead5, ``runs/release-3.4.rst``).
The flat run is the ``make flat-timing`` step of the same ``make signoff``. It
times the routed top with the routed lane in all eight partitions, each level
with its own SPEF.

Release 3.4
-----------

Release 3.4 changes how the block takes resets, and lays the top out again
from that RTL with the outline, pins, floorplan, grid and trunk of 3.3. The
lane is release 3.1's, and its routed DEF is byte-identical to 3.3's. What the
chip sees at the ports:

- Every lane port closes at the fall of ``core_rst_n``, and the core is reset
  on the first ``core_clk`` edge after it, also when CORE_CLK is stopped at the
  fall or has not started. Sticky bits and ``status_ready`` clear from that
  first edge, where 3.3 cleared them from the third.
- An IN_CLK reset taken while CORE_CLK is stopped loses the beats and the
  complete instant from before it, and the beats sent after its release are
  kept and parsed in order once CORE_CLK runs. The core then takes one
  instant a period, so those beats stay ahead of the stream until the sender
  pauses for them.
- Each reset pin needs a pulse of at least 1 ns (Convolver interface,
  Resets).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (TT, the workload, every clock at the grade)
     - 3.4
     - 3.3
     - limit
   * - top power
     - 192.5 mW
     - 192.2 mW
     - 199.5 mW (goal)
   * - lane power
     - 12.97 mW
     - 12.97 mW
     - 14.18 mW (goal)
   * - top static drop, VDD / VSS
     - 0.70% / 1.12%
     - 0.65% / 1.26%
     - 1.8% of the 2.5% per rail
   * - lane static drop, VDD / VSS
     - 0.34% / 0.35%
     - 0.34% / 0.35%
     - 0.7%

The chip's grid can still plan for the 3.3 figures below, since no 3.4 drop
exceeds them.

Release 3.3
-----------

Release 3.3 changes no layout. The lane is release 3.1's and the top release
3.2's, and both routed DEFs are byte-identical to 3.2's. What changed is the
testbench, which now runs every clock at the grade on request and compares the
status outputs through each run, and with it the workload behind power and
drop: every clock now runs at the grade, so probe samples arrive at 337.92 MHz
and each lane delivers 135.168 Msps, where 3.0 to 3.2 ran IN_CLK and the lane
clocks at the specification's rates under a core clock at the grade. The
interface gained a Status timing section that gives the edge from which each
sticky bit reads high after its event (Convolver interface, Status timing).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (TT, the workload)
     - every clock at the grade (3.3)
     - core clock alone at the grade (3.2)
     - limit
   * - top power
     - 192.2 mW
     - 184.3 mW
     - 199.5 mW (goal)
   * - lane power
     - 12.97 mW
     - 12.20 mW
     - 14.18 mW (goal)
   * - top static drop, VDD / VSS
     - 0.65% / 1.26%
     - 0.64% / 1.21%
     - 1.8% of the 2.5% per rail
   * - lane static drop, VDD / VSS
     - 0.34% / 0.35%
     - 0.32% / 0.34%
     - 0.7%
   * - lane throughput
     - 135.168 Msps (a run at the grade)
     - 135.168 Msps (derived from the schedule)
     - 135.168 Msps

- The chip's grid should plan for the 3.3 figures: the worst points are where
  3.2 had them (VSS at 168.9, 119.3 um, between lane 7's partition row and
  the SRAM row), and the sum of the two levels' worst points is 0.99% on VDD
  and 1.61% on VSS.
- Four blocks at the grade take about 769 mW at TT with this workload.
- Nothing that the chip sees at the ports changed. The hand-off sets in
  ``build/LEVEL/handoff-3.3`` hold the files of 3.2's byte for byte, but for
  the GDS files, whose geometry is the same and whose record dates are new
  (``runs/release-3.3.rst``).

Release 3.2
-----------

Release 3.2 gives the clear-status packet a mask of the sticky bits that it
clears, in header bits [20:0] (Convolver interface, Clear mask). The top was
laid out again from the 3.2 RTL at the grade, with the floorplan, power grid,
clock trunk, gates and spare plan of release 3.1. The lane is release 3.1's,
unchanged. For the chip:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - 3.2 against 3.1
   * - clear-status packet
     - clears the sticky bits that [20:0] names; a zero [20:0] clears all, as
       every clear did in 3.1
   * - top GDS, netlist, SPEF, Liberty views and SDC
     - new, in ``build/convolver/handoff-3.2``: every layer of the top changed
   * - top LEF pins, pin order and outline
     - unchanged: the floorplan places every pin from the table of the 3.1
       pins, and ``make convolver-pins`` compares the 3.2 LEF with it
   * - lane GDS, netlist, SPEF, LEF and Liberty views
     - unchanged, byte for byte (routed DEF ``fa58fe7a``), in
       ``build/lane/handoff-3.2``
   * - partition slots, SRAM rows, clocks, port delays
     - unchanged
   * - the top's Liberty figures
     - setup +59.5 ps and hold +15.5 ps at worst at sign-off (3.1: +68.4 and
       +17.9); see Timing of the 3.2 layouts below
   * - spare islands at the top
     - 80, as in 3.1: 79 for the grid cells that hold registers, whose count
       follows the placement, and one beside lane 4's gate for its enable
       register (``doc/plan.rst``, Spare cells)

- On 3.1 every clear-status packet clears every sticky bit, whatever its
  header bits. A controller written for 3.2 can send masks to 3.1 and sees all
  bits cleared.
- On 3.2 a sender must send [20:0] as zero to clear every bit, and [91:21] as
  zero always. A controller that read no sticky bit as set sends no clear.
- A metal-only fix on the 3.1 spares was tried first and missed the grade by
  up to 1,024 ps at the sticky registers (``runs/eco-3.2.rst``), so the fix
  was made in the base layers.

Timing and power of the 3.2 layouts (``runs/release-3.2.rst``):

- Timing at sign-off: setup +59.5 ps (func SS) and hold +15.5 ps (FF), with
  the lanes by their views; flat timing of both routed levels +64.7 ps and
  +10.3 ps. The lane's view still gives ``core_clk`` a minimum period of
  801.9 ps at SS.
- Clocks at SS: the trunk reaches the partition pins at 210.8 ps (spread
  2.0 ps), the latest flop at 389.4 ps; inside a partition 180.6 ps from the
  pin. Skew across the boundary is 23.4 ps at worst and inside a partition
  24.8 ps, both in shift at SS.
- Power at the workload with the core clock at the grade: 184.3 mW (lane
  12.20 mW). Static drop: VDD 0.64%, VSS 1.21% of the top's 1.8%.
- Cells: the top has 26,364 placed cells (24,764 without spares) and 17.6%
  SLVT, 12.1% over the chip.
- Synchronizer failure rate: the block fails once in 5.91 x 10^10 years at SS
  at the grade's clocks, and the four blocks once in 1.48 x 10^10 years, against
  the limit of once in 10,000 years, with the first stages characterized again
  at a higher load and data slew, and the LVT DFFHQNx2 added (``runs/mtbf-1.rst``).

Release 3.1
-----------

Release 3.1 is release 3.0 with spare cells in both levels, so that a small
fix after tape-out can be made on the metal and via layers alone. The clocks,
port delays, outlines, pins, partition slots and SRAM rows are those of
release 3.0. Both levels were laid out again at the grade, so their netlists,
SPEF, GDS, Liberty views and SDC files are new, in ``build/LEVEL/handoff-3.1``.
One RTL change came with it: the ingest overflow toggle crosses into the core
clock in three flops, so ``status_ingest_overflow`` is set three to four core
cycles after the dropped beat, one cycle later than before (``doc/interface.rst``,
Probe bus).

Spare cells:

- An island holds one DFFASRHQNx1, two DFFHQNx1, one SDFHx1, one ICGx4, two
  NAND2, two NOR2, one AOI21, one OAI21, one XOR2, two INV, four BUFx2 and one
  TIEHI, and a TIELOx1 whose net ``spare_K_low`` ties every spare input of the
  island. Spare outputs are open. Spares are named ``spare_K_N`` and the tie
  cell ``spare_K_tie``, where K is the island.
- The lane has 42 islands over its core, every register within 14 um of one.
  The top has 80 islands along the spine, in the channels between the SRAMs
  and in the rows beside the partition rows, every one of its registers within
  20 um. Positions, counts and the reach on the routed layouts are listed by
  ``make spares-lane`` and ``make spares-convolver``
  (``build/LEVEL/spares.rpt``), and the islands are framed in the pictures.
- A metal-only fix of the lane changes its routing layers and vias (V1 to V5,
  M2 to M6), and with them the lane's GDS, netlist, SPEF and Liberty views.
  Its LEF, pins and outline stay, and the chip merges the new lane GDS. A fix
  of the top changes V1 to V6 and M2 to M7 of the top's GDS, and its netlist,
  SPEF and views. The front-end layers, M1 and the M8 and M9 mesh stay. The
  procedure is in ``doc/plan.rst``, Spare cells.

Timing and power of the 3.1 layouts (``runs/spares-3.1.rst``):

- The lane's view gives ``core_clk`` a minimum period of 801.9 ps at SS.
- Clocks at SS: the trunk reaches the partition pins at 212.4 ps (spread
  1.4 ps), the latest flop at 391.0 ps; inside a partition 180.6 ps from the
  pin.
- Power at the workload with the core clock at the grade: 184.6 mW (lane
  12.20 mW). The spares leak 0.28 uW in a lane and 0.53 uW at the top at TT.
- Cells: the lane has 24,140 placed cells (23,300 without spares) and 11.4%
  SLVT; the top 26,636 (25,036 without spares) and 18.0% SLVT, 12.2% over the
  chip.

Synchronizer failure rate: the block's synchronizers fail once in
1.85 x 10^11 years at SS at the grade's clocks, and the four blocks of the chip
once in 4.6 x 10^10 years, against the limit of once in 10,000 years
(``runs/mtbf-1.rst``). The figure assumes each reset pin released no more than
once a microsecond.

Release 3.0
-----------

Release 3.0 is the speed grade of release 2.0: every functional clock is 10%
faster and the nine-cycle schedule stays, so each lane delivers 135.168 Msps.
The RTL, the function, the latency in cycles and the interface are those of
release 2.0. Both levels were laid out again at the grade
(``runs/speed-3.0.rst``). For the chip:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - clock
     - 2.0
     - 3.0 grade
     - uncertainty, setup / hold
   * - ``core_clk``
     - 1105.92 MHz, 0.9042 ns
     - 1216.512 MHz, 0.822 ns
     - 27 / 8 ps
   * - ``in_clk``
     - 307.2 MHz, 3.255 ns
     - 337.92 MHz, 2.9593 ns
     - 100 / 8 ps
   * - ``lane_clk0`` to ``lane_clk7``
     - 122.88 MHz, 8.138 ns
     - 135.168 MHz, 7.3982 ns
     - 250 / 8 ps
   * - shift clock on every pin
     - 100 MHz
     - 100 MHz
     - 100 / 8 ps

- The port delays at the block's pins are unchanged in nanoseconds (probe
  1.5 ns, frame strobe 360 ps, status 400 ps, lane outputs 3.7 ns), and
  crossings and reset pins are bounded by one core period at the grade,
  822 ps.
- The outline, the pins and their positions are those of release 2.0 at both
  levels. The lane's pins stand where its pin table puts them, which is where
  releases 1.0 to 2.0 have them. Partition slots and SRAM rows are unchanged.
- Everything inside both levels moved: both were synthesized, placed, clocked
  and routed again, so the netlists, SPEF, GDS, Liberty views and the SDC
  files are new, in ``build/LEVEL/handoff-3.0``. The lane's view gives
  ``core_clk`` a minimum period of 804.0 ps at SS.
- Clocks at SS: the trunk reaches the partition pins at 207.4 ps (spread
  3.3 ps), the latest flop at 405.7 ps; inside a partition 196.1 ps from the
  pin. Each ``lane_clk`` pin is now brought level with its partition's
  ``core_clk`` pin as routed (they were 60 to 85 ps early on the first 3.0
  top, and about 50 ps early in 2.0).
- Power at the workload with the core clock at the grade: 183.6 mW
  (lane 12.11 mW). The testbench keeps the probe and lane clocks at the
  specification's rates, so at every grade clock the dynamic part grows by up
  to 10%, an estimate.
- Cells: the lane has 23,353 placed cells (22,813 in 2.0) and 12.4% SLVT; the
  top 20.5% SLVT and 13.4% over the chip.
- The rules of releases 1.1 and 2.0 stand: CORE_CLK runs whenever a lane is
  enabled, and each ``lane_rst_n`` stays low for at least 1 ns, which is now
  178 ps more than a core period.

Release 2.0
-----------

Release 2.0 recovers power in the lane (``runs/power-2.0.rst``). The lane was
synthesized and laid out again from its 2.0 RTL, in which the gain file and the
segment staging words sit behind 60 clock gates (``plan.rst``, Lane power). Its
function, latency and interface are those of release 1.1. For the chip:

- The lane at the workload draws 11.58 mW against 17.72 mW (TT), and the top
  178.7 mW against 227.8 mW, eight times the lane's saving
  (``runs/power-2.0.rst``). Four convolvers save about 196 mW.
- The lane's outline, pins, pin order and shapes are those of releases 1.0 and
  1.1 (``make lane-pins``), and the top's layout is that of releases 1.0 and
  1.1, rebuilt against the 1.0 lane's views and compared by its DEF (``make
  top-layout``). The top's netlist, SPEF, pins and outline are unchanged.
- New views: the lane's LEF (same pins and outline), Liberty at SS, TT and FF,
  GDS, netlist and SPEF, and the top's Liberty, GDS (merged with the new lane),
  SDC files and the trunk and gate-enable reports, written again with the new
  lane views. All are in ``build/LEVEL/handoff-2.0``.
- Inside a partition the registers are clocked about 27 ps later than in 1.1
  (clock at the lane's port registers 169 ps at SS against 143 ps), because the
  tree balances the gated branches. The boundary paths keep over 70 ps of hold
  and 240 ps of setup at the top in flat timing.
- Each lane has 5,941 registers (288 more), 60 clock gates and 5,922 scan
  flops on its five chains, whose lengths changed (1,466 or 1,467 on CORE_CLK,
  55 on LANE_CLK). Every gate opens in shift through ``scan_en``.
- The two rules of release 1.1 stand: CORE_CLK runs whenever a lane is enabled,
  and each ``lane_rst_n`` stays low for at least 1 ns.

Release 1.1
-----------

Release 1.1 changes only the lane's output FIFO, which now orders the resets of
its two sides by a handshake (``plan.rst``, Output FIFO resets). The change was
made on the routed 1.0 lane by an ECO (``runs/eco-1.1.rst``), so for the chip:

- The lane's pins, their order and shapes, its outline and its clock tree are
  as at 1.0, and so are the top's database, netlist, SPEF, pins and outline.
  The top's placement of the lanes is unchanged.
- New views: the lane's LEF (same pins and outline), its Liberty at SS, TT and
  FF, GDS, netlist and SPEF, and the top's Liberty, GDS (merged again with the
  new lane) and SDC files, written again from the same constraints. The clock
  trunk and gate-enable reports are written again with the new lane views.
  All are in ``build/LEVEL/handoff-1.1``.
- Inside the lane, ``core_rst_n`` now also reaches an asynchronous set, so its
  hold requirement at SS rose from about 47 to 74 ps and its setup from 25 to
  47 ps. The top meets both with its slack unchanged.
- Each lane has 19 cells more and 4 fewer, and four more registers, all off
  the scan chains. ``reset_for_lane_n`` stays on its chain with no function,
  so every chain keeps its order and length.
- Two rules for the chip follow from the change: CORE_CLK must run whenever a
  lane is enabled (stop it only in a core reset or with every lane disabled),
  and each ``lane_rst_n`` must stay low for at least 1 ns.

Pins
----

Pin shapes sit on the die edge. Exact positions are in the LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 8 46 36

   * - edge
     - layer
     - pins
     - position
   * - west
     - M4
     - ``core_clk``, ``core_rst_n``, ``in_clk``, ``in_rst_n``, probe stream,
       ``frame_strobe``, status, ``scan_en``, ``scan_in``, ``scan_out`` (221
       pins)
     - y = 2.0 to 226.7 um, ``core_clk`` at y = 169.02 um on the spine's centre
       line
   * - north
     - M5
     - ``lane_clk<k>``, ``lane_rst_n<k>``, ``lane_data<k>`` and
       ``lane_valid<k>`` of lanes 0 to 3, 35 pins each
     - above lane ``k``, at x = 8.6 + 68.93k to 25.5 + 68.93k um
   * - south
     - M5
     - the same for lanes 4 to 7
     - below lane ``k``, at the x of lane ``k - 4``
   * - east
     -
     - none
     -

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 22 26

   * - clock
     - pin
     - frequency
     - chip source
     - reaches
   * - CORE_CLK
     - ``core_clk``
     - 1105.92 MHz (904.2 ps)
     - chip PLL
     - all core logic, in the top and in every lane
   * - IN_CLK
     - ``in_clk``
     - 307.2 MHz (3,255 ps)
     - probe-interface transport
     - ingest FIFO write side
   * - LANE_CLK0 to 7
     - ``lane_clk<k>``
     - 122.88 MHz (8,138 ps)
     - lane ``k``'s transmit PHY
     - lane ``k``'s output FIFO read side and output registers
   * - SCAN_CLK
     - all ten
     - 100 MHz (10 ns), shift only
     - chip's clock controller
     - every flop

The functional clocks are asynchronous to each other. The block crosses between
them only through its own synchronizers and FIFOs, so the chip needs no phase
relation between them. Their frequencies are related, though. CORE_CLK, the
probe stream's instant rate and every lane clock come from one reference:
CORE_CLK at exactly nine times the lane clock frequency, and instants at the
lane clock rate on average. In steady traffic the output FIFO sits seven of
eight full, so a lane clock slower than the instant rate loses outputs.

``core_clk`` enters on the spine's centre line. The block's own trunk carries
it to the die centre, where an H-tree splits it to the eight lane gates at the
partition pins, and a tree tapped from the trunk clocks the top's registers.
The chip tree therefore ends at the pin, with a sharp edge. ``in_clk`` has a
tree of its own, delayed to the same mean arrival as the core registers. Each
``lane_clk`` pin is delayed inside the block to its partition's ``core_clk``
pin, because shift mode drives one clock onto both.

Insertion delay
~~~~~~~~~~~~~~~

The block's port budgets on CORE_CLK, IN_CLK and SCAN_CLK count from the mean
register clock arrival after the tree, and not from the pin. That mean is taken
over the top's own rising-edge registers, with each register's arrival midway
between early and late (clock gates and SRAMs are left out). The chip tree
should treat ``core_clk`` as a sink with this insertion, so that the chip's
registers on the strobe and status paths are clocked together with the block's
registers. The same figure balances the four blocks against each other.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - from the pin (ps)
     - SS
     - FF
     - run
   * - ``core_clk``, mean of the top's registers, the point the port budgets
       count from (TT 256.3)
     - 341.8
     - 208.2
     - release-1.0, top sign-off
   * - ``core_clk``, mean of the top's 2,378 registers, midway
     - 341.2
     - 207.0
     - flat run
   * - ``core_clk``, mean of all 47,050 registers of the block, late
     - 353.3
     - 215.4
     - flat run
   * - ``core_clk``, mean of all 47,050 registers of the block, midway
     - 327.4
     - 200.6
     - flat run
   * - ``core_clk``, latest register (limit 595 ps at SS)
     - 371.6
     - 226.4
     - flat run
   * - ``in_clk``, mean of the top's registers, the point the port budgets count
       from (TT 252.6)
     - 341.3
     - 200.5
     - release-1.0, top sign-off
   * - ``in_clk``, 1,602 registers, mean and latest, late
     - 367.2, 369.2
     - 214.5, 216.3
     - flat run
   * - ``lane_clk<k>``, 66 registers each, mean by lane, late
     - 306.3 to 325.1
     - 181.8 to 193.2
     - flat run
   * - ``lane_clk<k>``, latest register of any lane, late
     - 325.9
     - 194.2
     - flat run
   * - SCAN_CLK in shift, mean of the top's registers
     - 341.6
     - 205.1
     - release-1.0, top sign-off

Late arrivals carry the 5% late derate of the constraints, and the midway
figure leaves the derates out. The lanes' registers arrive about 15 ps ahead of
the top's at SS, so the block's overall mean lies below the budget reference.
The 44 CORE_CLK port registers lie within 4.1 ps of the mean at every corner,
and the 1,579 IN_CLK port registers within 2.5 ps (release-1.0). Shift uses
the same trees, and the flat run finds the same arrivals in both modes.

The figures assume that each clock pin is driven by a ``BUFx4_ASAP7_75t_R``,
the driving cell that the constraints put on every input. The Liberty views
carry the minimum and maximum clock-tree path of each clock pin against input
slew, for a chip tool that reads them.

Port budgets
------------

Each budget is an external delay, maximum and minimum, that the block's
constraints allow outside the pin. The chip must meet the same numbers from its
side. Every input is timed with a ``BUFx4_ASAP7_75t_R`` driving it and every
output with a load of 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 32 14 9 20 25

   * - ports
     - clock
     - mode
     - max / min (ps)
     - counted from
   * - ``probe_data``, ``probe_type``, ``probe_valid``
     - IN_CLK
     - func
     - in 1,500 / 0
     - IN_CLK mean arrival
   * - ``frame_strobe``
     - CORE_CLK
     - func
     - in 360 / 0
     - CORE_CLK mean arrival
   * - ``status_*``
     - CORE_CLK
     - func
     - out 400 / 0
     - CORE_CLK mean arrival
   * - ``lane_data<k>``, ``lane_valid<k>``
     - LANE_CLK<k>
     - func
     - out 3,700 / 0
     - edge at the ``lane_clk<k>`` pin
   * - ``scan_in``, ``scan_out``, chains on CORE_CLK
     - CORE_CLK
     - func
     - 361.7 / 0 (40% of the period)
     - CORE_CLK mean arrival
   * - ``scan_in[2]``, ``scan_out[2]``
     - IN_CLK
     - func
     - 1,302 / 0
     - IN_CLK mean arrival
   * - ``scan_in``, ``scan_out`` of each lane's LANE_CLK chain
     - LANE_CLK<k>
     - func
     - 3,255.2 / 0
     - edge at the ``lane_clk<k>`` pin
   * - every data input and output
     - SCAN_CLK
     - shift
     - 4,000 / 0
     - SCAN_CLK mean arrival
   * - ``core_rst_n``, ``in_rst_n``, ``lane_rst_n<k>``
     - none
     - both
     - asynchronous
     -
   * - ``scan_en``
     - none
     - both
     - static, 0 in func and 1 in shift
     -

The top has no LANE_CLK register of its own, so the lane outputs count from the
pin edge. They leave the lanes' registers about 306 to 326 ps after that edge at
SS, inside the 4,438 ps left by the budget. A reset pin's wire inside the block
is bounded to 904 ps and has no hold check.

Resets
------

Each of the ten reset pins can be asserted at any time, with or without its
clock running. Assertion acts at once through the asynchronous clear of the
reset synchronizers and the registers that a reset clears directly. Release is
synchronized into every domain whose FIFO the reset touches, and the logic runs
from the fifth rising edge of the domain's clock after it. The release should
lie at least 100 ps from a rising edge, or the count may be one more.

The least pulse of each reset pin is given in the Resets table of the
interface note (Convolver interface, Resets).

Sender
------

The probe transport has no back-pressure, so it must keep to the sender rules
of the interface note (Convolver interface, Sender rules): the sample rate, at
most four non-sample beats in a row, and segments sent early enough.
``status_ready`` tells software when the core accepts beats.

Placement
---------

Orientations
~~~~~~~~~~~~

The pins and the supply mesh follow the kit's preferred directions: M4
horizontal for the west pins, M5 vertical for the north and south pins, M8
horizontal and M9 vertical for the mesh. A quarter turn would put each of them
against its layer's direction, so only R0, its mirrors MX and MY, and R180 are
allowed.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - orientation
     - west pins face
     - lanes 0 to 3 face
     - lanes 0 to 3 / lanes 4 to 7 placed
   * - R0, as signed off
     - west
     - north
     - R0 / MX
   * - MX
     - west
     - south
     - MX / R0
   * - MY
     - east
     - north
     - MY / R180
   * - R180
     - east
     - south
     - R180 / MY
   * - R90, R270, MXR90, MYR90
     - not allowed
     -
     -

The block already places its lanes in two mirror orientations, R0 in the north
row and MX in the south row, with each partition's spine edge towards the
spine. A mirror keeps every layer's direction, so the mirrored block meets the
same rules. Only R0 has been through DRC and LVS.

Keep-out and routing
~~~~~~~~~~~~~~~~~~~~

The block's own cells stop 2.16 um (eight placement rows) inside its edge. We
ask for a placement halo of 2.16 um outside every edge as well, the halo that
the block keeps round its own macros, so that the pin stubs on M4 and M5 can be
reached.

Nothing of the chip may cross the block. M8 and M9 carry the block's supply
mesh over the whole die, and the LEF obstructs both there. On M1 to M7 the LEF
draws the block's own shapes as obstructions, and the gaps between them are not
free either, because the block was extracted with no neighbour wires. The top
routes its signals on M2 to M7 and none on M1, M8 or M9. Each lane routes on M2
to M6 and leaves a third of the M6 tracks to the top.

Power
-----

Mesh
~~~~

The block's supply mesh covers the die on M8 and M9, since no signal uses
those layers. Straps are 2 um wide, the kit's widest, at the wide-metal spacing
of 1 um, with a VDD and VSS pair every 6 um on each layer. Each rail thus gets
a third of each layer.

- M9 straps run north to south, from y = 2.15 to 335.89 um, and are the block's
  supply pins. There are 44 for each rail, VDD centred at x = 8.16 + 6k um and
  VSS at x = 5.16 + 6k um (k = 0 to 43).
- M8 straps run east to west at the same width and pitch.
- Below them, M7 straps (0.544 um wide, 10.8 um pitch) reach the partitions'
  M6 supply pins, M5 and M6 straps cover the spine, and M5 grids reach the
  SRAMs' M4 supply pins.

Feed points
~~~~~~~~~~~

For the static IR analysis the chip's bumps were modelled on a 50 um grid, 35
sites for each rail in seven rows of five. Each site is a 16 um pad over the
M9 straps of its rail beneath it, which it feeds with an ideal supply at five
points 3 um apart along each strap. A pad covers two straps, or three in the
columns at x = 68.16 and 218.16 um (VDD) and 89.16 and 239.16 um (VSS), which
makes 420 feed points for each rail.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - rail
     - site centres, x (um)
     - site centres, y (um)
   * - VDD
     - 17.16, 68.16, 119.16, 167.16, 218.16
     - 25, 75, 125, 175, 225, 275, 325
   * - VSS
     - 38.16, 89.16, 140.16, 188.16, 239.16
     - 25, 75, 125, 175, 225, 275, 325

The chip grid must provide:

- a supply connection onto the M9 straps at each of these sites or more
  densely, each at least as strong as a 16 um pad over the straps of its rail
- the mirrored sites where the block is mirrored
- its own drop up to the straps, which comes on top of the figures below,
  since the analysis held the feed points at the ideal supply.

Static drop
~~~~~~~~~~~

The drop was computed at TT (0.7 V) with the workload's activity. The top counts
each lane as its abstract, drawing its own run's 17.72 mW at its supply pins,
and the lane's own run feeds it at its 63 M6 pin shapes. The specification
shares its 2.5% per rail as 0.7% in a lane and 1.8% in the top.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 10 12

   * - level
     - VDD
     - VSS
     - limit
     - run
   * - top, 420 feed points a rail
     - 0.744% (5.21 mV)
     - 0.837% (5.86 mV)
     - 1.8%
     - release-1.0
   * - lane, at its M6 pins
     - 0.311% (2.17 mV)
     - 0.327% (2.29 mV)
     - 0.7%
     - release-1.0

The sum of the two worst points, 1.06% on VDD and 1.16% on VSS, bounds the drop
at any cell inside the block. Each SRAM counts 3 mW on top of what its
typical-only view gives, a figure set in the plan (Convolver plan, Power) and
not characterized, so these figures and the power are estimates.

Scan
----

The block has 43 chains, each within one clock domain. Chain ``j`` runs from
``scan_in[j]`` to ``scan_out[j]``. The scan flops are SDFH cells, which have QN
only, so each flop inverts the data. The output polarity below also counts the
inverters on the chain, and was traced on the routed netlists of both levels
with the scan test's chain tracer (``tests/scan/trace_chains.py``), with every
chain found in its listed order.

.. list-table::
   :header-rows: 1
   :widths: 18 28 18 14 22

   * - chain
     - level
     - clock
     - flops
     - ``scan_out``
   * - 0
     - top
     - CORE_CLK
     - 1,175
     - inverted
   * - 1
     - top
     - CORE_CLK
     - 1,176
     - same
   * - 2
     - top
     - IN_CLK
     - 1,592
     - same
   * - ``3 + 5k``
     - lane ``k``, chain 0
     - CORE_CLK
     - 1,394
     - same
   * - ``4 + 5k``
     - lane ``k``, chain 1
     - CORE_CLK
     - 1,395
     - inverted
   * - ``5 + 5k``
     - lane ``k``, chain 2
     - CORE_CLK
     - 1,394
     - same
   * - ``6 + 5k``
     - lane ``k``, chain 3
     - CORE_CLK
     - 1,395
     - inverted
   * - ``7 + 5k``
     - lane ``k``, chain 4
     - LANE_CLK<k>
     - 55
     - inverted

The longest chain holds 1,592 flops, so a full load takes 1,592 shift cycles,
15.9 us at 100 MHz. The flops left out of the chains are the first stages of the
data synchronizers (12 in the top, 9 in each lane) and the cells with an
asynchronous set or clear (25 in the top, 8 in each lane). These are the reset
synchronizers, the lane enable and gate registers, each lane port's enable copy
and the probe side's live flag. The order of every chain is in the scan
stitch stage's chain list of each level, which is not among the hand-off
views.

``make scan`` shifts a walking one and random bits through every chain of the
routed lane and of the placed top with the lane in each partition, with all
resets released first.

Shift mode
~~~~~~~~~~

- The chip's clock controller drives one 10 ns scan clock onto all ten clock
  pins. The shift constraints time the ten pins as one clock with no skew
  between them.
- ``scan_en`` is held at 1 for the whole shift. The shift constraints apply it
  as case analysis (``scan_en`` = 1, where func applies 0), so every scan flop
  takes SI.
- All 13 regional gates (eight lane gates, four bank gates and the trajectory
  gate) open through their SE pins, which are ``scan_en``. Every lane's
  partition clock runs in shift, a disabled lane's included.
- The reset pins stay asynchronous in shift and should be held high while
  shifting, as in our scan test.
- Data inputs and outputs take the shift budget of the port table, against the
  SCAN_CLK mean arrival.

Views
-----

``make views`` writes the hand-off set of the routed block in
``build/convolver/handoff`` and the lane's in ``build/lane/handoff``. ``make
handoff-check`` reads each folder alone in a fresh timing session and
reproduces the routed setup and hold slack of both modes at SS and FF within
2 ps (``runs/handoff-check-1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - the top's layout with the eight lanes merged in, and the SRAMs as black
       boxes, because the kit has no layout for them
   * - LEF
     - outline, the 501 signal pins, VDD and VSS on the M9 straps, and
       obstructions on M1 to M9
   * - Liberty
     - interface timing of the routed block at SS, TT and FF, with the
       clock-tree path arcs of each clock pin
   * - netlist
     - the routed top, which instantiates ``lane`` eight times and
       ``fakeram_256x64`` 20 times
   * - SPEF
     - the route stage's extraction of the top's nets, one file that serves all
       three corners (``convolver_all_corners.spef``)
   * - SDC
     - one stand-alone file for each mode (``convolver_func.sdc``,
       ``convolver_shift.sdc``), written from the committed constraints as they
       apply to the routed netlist, with every value a number and each
       exception's reason beside it
   * - trunk report
     - clock arrival at the partition pins, the SRAM clock pins and the top's
       registers, at SS and FF
   * - gate-enable report
     - setup and hold slack of the 13 gate enables in both modes, at SS and FF

Flat timing or gate-level simulation of the block also needs the lane's own
set, with the lane's SPEF read onto each partition instance as the flat run
does. Simulation should use the project's SRAM model
(``models/fakeram_256x64.v``), because the kit's model ORs a write into the old
word.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 16 40

   * - corner
     - cells
     - supply
     - temperature
     - used for
   * - SS
     - kit SS Liberty
     - 0.63 V
     - 100 C
     - worst setup
   * - TT
     - kit TT Liberty
     - 0.70 V
     - 25 C
     - power, drop and clock slew
   * - FF
     - kit FF Liberty
     - 0.77 V
     - 0 C
     - worst hold

Sign-off times both modes at all three corners. The cells are the kit's RVT,
LVT and SLVT libraries. The kit has one set of extraction rules, so the one
SPEF serves all three corners. The SRAM has a typical view only (0.70 V, 25 C),
which is used at every corner with a 10% derate, early and late, against 5% on
every other cell and net.

Estimates
~~~~~~~~~

These figures rest on the SRAM's typical-only view or on abstracts:

- Every path into, out of or clocked through an SRAM, at every corner,
  including the SRAM clock pins' lead of about 100 ps over the top's registers
  at SS. Sign-off marks these paths as estimates.
- The power of 227.8 mW and the static drop, which add 3 mW to each SRAM.
- The top's sign-off timing and its Liberty views, which take the lanes as
  their Liberty views. The flat run times the lanes' insides, but with the
  route stage's extraction and couplings taken as ground.
- The top's drop, which takes each lane as its abstract.
- DRC and LVS, which take the SRAMs as their LEF pins and the lanes, at the top,
  as traced to their pins. ASAP7 has no LVS deck, so LVS traced the metal to the
  cells' pins and extracted no devices. The DRC deck ran on sign-off's sample of
  184 of the top's 918 windows (three more draws passed before the release),
  and 16 rules that stock blocks break too are not judged.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 42 18 18 22

   * - figure
     - value
     - limit
     - run
   * - top sign-off, setup (func SS) / hold (FF)
     - +82.4 / +18.0 ps
     - 0 or more
     - release-1.0
   * - flat, setup (func SS) / hold (FF), both inside a lane
     - +16.1 / +13.2 ps
     - 0 or more
     - flat run
   * - skew across the partition boundary, func / shift (SS)
     - 19.3 / 55.2 ps
     - 100 ps
     - flat run
   * - spread at the eight partition ``core_clk`` pins (SS)
     - 2.9 ps
     - 30 ps
     - flat run
   * - clock slew at the top's registers (TT)
     - 24.6 ps
     - 60 ps
     - release-1.0
   * - static drop, top, VDD / VSS
     - 0.744% / 0.837%
     - 1.8%
     - release-1.0
   * - static drop, lane, VDD / VSS
     - 0.311% / 0.327%
     - 0.7%
     - release-1.0
   * - power at TT, workload
     - 227.8 mW
     -
     - release-1.0
   * - DRC, judged rules
     - 0 violations
     - 0
     - release-1.0

Not established
---------------

- How much skew between the scan clock at the ten clock pins the shift paths
  tolerate. The shift constraints assume none.
- DRC and LVS of the mirrored orientations.
- ATPG and capture timing. Only shift has constraints of its own.
- The effect of chip wires beside the block's edge on its extraction.
- Any timing at TT in the flat run, which times SS and FF only.
