Release 3.3
===========

Release 3.3 is commit bd5fa6a: the layouts of release 3.2, signed off with
the workload at every clock of the grade and with a testbench that compares
the sticky status with the model through each run. ``rtl/``, ``constraints/``
and ``flow/`` are those of 3.2. The testbench file left the lock for this
release, and the eight locked runs and both limits files stayed locked. We
made a fresh clone of bd5fa6a in the project folder, linked ``build`` to an
empty folder, and ran::

    make signoff SIGNOFF_FLAGS=--release

This builds the lane from its RTL to GDS, views and hand-off set, the top
against the lane's placed abstract and routed views to its GDS, views and
hand-off set, runs the whole sign-off of the lane under
``signoff/lane-3.3.toml`` and of the top under ``signoff/convolver-3.3.toml``
with the release bars, and then our own scripts. It took 98 minutes on 8
threads, from 02:10 to 03:48, on a shared machine; a rehearsal of CI held to
six processors ran beside it for 14 minutes.

Summary
-------

From ``build/make-signoff-3.3/summary.txt``::

    PASS  gds-lane                243 s
    PASS  handoff-lane             61 s
    PASS  gds-convolver           356 s
    PASS  handoff-convolver        79 s
    PASS  signoff-lane            940 s
    PASS  signoff-convolver      1666 s
    PASS  equivalence              29 s
    PASS  scan                     97 s
    PASS  xcheck                    0 s
    PASS  gating                    1 s
    PASS  gating-netlist           36 s
    PASS  test-gating-netlist-bad     10 s
    PASS  xcheck-netlist           12 s
    PASS  test-xcheck-netlist-bad     12 s
    PASS  pin-check-netlist       189 s
    PASS  pin-check-netlist-x     211 s
    PASS  slvt                      9 s
    PASS  clock-reports            11 s
    PASS  lane-gate-report         16 s
    PASS  flat-timing             103 s
    PASS  handoff-check            69 s
    PASS  test-handoff-check-bad     25 s
    PASS  lane-pins                 4 s
    PASS  test-lane-pins-bad        5 s
    PASS  convolver-pins           10 s
    PASS  test-convolver-pins-bad     12 s
    PASS  formal-units            236 s
    PASS  formal-fifo              96 s
    PASS  spares-lane               9 s
    PASS  spares-convolver         16 s
    PASS  test-spares-bad           4 s
    PASS  test-crossing-holds-bad      4 s
    PASS  clear-faults              2 s
    PASS  test-clear-faults-bad      2 s
    PASS  test-status-trace-bad      1 s
    PASS  mtbf                   1288 s
    PASS  test-mtbf-bad             3 s
    PASS  test-mtbf-paths-bad       8 s

    SIGNOFF PASS lane-3.3: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS convolver-3.3: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNED OFF: all 38 steps passed

Both whole runs report ``release: true`` and no check left unrun. The clone sat
in the project's folder, so ``lock`` compared the limits and the eight locked
runs (0 of 90 locked files missing or changed; the testbench file is out of
the lock for this release) and passed in both runs. Both ``record`` checks
pass 17 of 17 against ``runs/signoff.csv``, whose 3.3 rows were written by
whole runs of lane-3.3 and convolver-3.3 with ``--record`` on the development
build at b9a9b6f, with the bench of that commit; every recorded figure of
this run equals them. The goals pass: the grade's periods (0.822, 2.9593 and
7.3982 ns), lane power 12.97 mW against 14.18 mW, top power 192.2 mW against
199.5 mW, ``bench_lane_msps_grade`` 135.168 Msps against 135.168, and both
outlines.

The layouts
-----------

Nothing in ``rtl/``, ``constraints/`` or ``flow/`` changed since 3.2, and
the release build came out with the layouts of the 3.2 release run:

- The routed DEFs are byte-identical to 3.2's: lane ``fa58fe7a``, top
  ``56b226b8`` (``sha256sum``).
- The lane's LEF and its three Liberty views, and the top's LEF and three
  Liberty views, are byte-identical to those of the 3.2 release build, and so
  is every file of both hand-off sets but the GDS.
- The GDS files have the same size as 3.2's and differ in 1,752 bytes (lane)
  and 2,208 bytes (top), in the records' dates. ``make compare-gds`` found
  the same geometry cell by cell in both pairs (218 and 276 cells), and
  ``make test-compare-gds-bad`` shows the comparison failing on the lane's
  GDS with one shape removed. These compares ran against the 3.2 release
  build, which we kept.

So every timing, area, clock and layout figure of both levels is that of
3.2 (``runs/release-3.2.rst``), and the sign-off figures that moved are those
of the workload: power, static drop and throughput.

With every clock at the grade
-----------------------------

Releases 3.0 to 3.2 ran sign-off's workload with the core clock at the grade
(``+period_ns=0.822``) and IN_CLK and the lane clocks at the specification's
rates, since the bench fixed them. From 3.3 the bench takes every period by
plusargs, and ``+clocks=grade`` runs all of them at the grade, which is the
workload of both configurations. Probe samples then arrive at 337.92 MHz and
each lane delivers an output every 7.3982 ns. The 3.2 column is the 3.2
release run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (TT, the workload)
     - 3.2, core clock alone at the grade
     - 3.3, every clock at the grade
     - limit or goal
   * - top power
     - 184.3 mW
     - 192.2 mW
     - goal 199.5 mW
   * - lane power
     - 12.20 mW
     - 12.97 mW
     - goal 14.18 mW
   * - top static drop, VDD
     - 0.643% (4.50 mV)
     - 0.653% (4.57 mV)
     - 1.8%
   * - top static drop, VSS
     - 1.207% (8.45 mV)
     - 1.261% (8.83 mV)
     - 1.8%
   * - lane static drop, VDD
     - 0.32%
     - 0.335% (2.35 mV)
     - 0.7%
   * - lane static drop, VSS
     - 0.343% (2.40 mV)
     - 0.350% (2.45 mV)
     - 0.7%
   * - lane throughput at the grade
     - 135.168 Msps, derived from the schedule
     - 135.168 Msps, ``bench_lane_msps_grade`` of the grade run, both
       levels
     - goal 135.168 Msps
   * - lane throughput at the specification's clocks
     - 122.88 Msps
     - 122.88 Msps
     - 122.88 Msps (locked)
   * - top energy for the workload
     - 2,186 nJ in 11,861 ns
     - 2,073 nJ in 10,784 ns
     -

The workload's length fell from 11,861 ns to 10,784 ns, since the same
stimulus runs 10% faster. The lane does the same work in 90% of the time, so
its combinational power rose by 0.51 mW and its sequential power by 0.23 mW,
while its clock network, whose clock was at the grade before, rose by 0.02 mW;
its energy for the workload fell from 144.7 nJ to 139.8 nJ. The top counts
each lane with its own run's power, so eight lanes give 6.1 mW of the top's
rise of 7.9 mW, and the rest is the top's own logic.

The worst drop stays where it was: VSS at (168.9, 119.3 um) on the top, in
the rows between lane 7's partition row and its SRAM row, and on the lane at
(25.0, 57.8 um). The grid was not changed, since both rails stay well within
their shares. The sum of the two levels' worst points is 0.99% on VDD and
1.61% on VSS, against 2.5% a rail.

The failure-rate table takes its data rates from the clock periods in the
path reports, which are the grade's since release 3.0, so with the same
layouts no figure moved: a block fails once in 5.91 x 10^10 years and the
chip of four once in 1.48 x 10^10 years, as in 3.2 (``make mtbf`` in this
run, against the 3.2 release run's table, whose lines are the same).

The testbench
-------------

The bench record is ``runs/bench-3.3.rst``. In short:

- The bench takes ``+period_ns``, ``+in_period_ns`` and ``+lane_period_ns``
  with the specification's periods as defaults, and ``+clocks=grade`` sets all
  three to the grade's, also against the ``+period_ns`` that sign-off appends.
  Each lane clock keeps its own phase.
- The sticky status is compared at every core edge with a trace that the case
  generator writes for each run: the parse-ordered bits walk the trace in
  order, the lane enables their own list, and the bits whose timing depends
  on clocks rise only inside windows, closed on the takes that the bench can
  see. Strobe errors, the IN_CLK reset's segment drop, the core reset's clear
  and ``status_ready`` are checked on their exact edges. The interface gained
  the text for this first (Status timing, and Probe bus and Lane output),
  reviewed twice with only the interface and the change (rows U1 to U31).
- ``clear_lanes`` is merged into ``clear_mask``, which gained cases for rows
  Y9 (clears inside two underruns' windows) and Y17 (a clear dropped for
  certain at a full ingest FIFO held by strobes outside slot 0). The top's
  twelfth run and the lane's eleventh is the workload at the grade, whose
  ``FIGURE lane_msps_grade`` gives ``bench_lane_msps_grade`` against the goal
  of 135.168 Msps in both configurations.

Compared output words and status comparisons in this run's sign-off bench,
against the 3.2 bench on the same cases (the 3.2 figures are
``runs/bench-3.3.rst``'s, at db07e98):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run
     - outputs, 3.2
     - outputs, 3.3
     - status, 3.2
     - status, 3.3
   * - ``workload``
     - 10,640
     - 10,640
     - 1
     - 13,116
   * - ``disabled``
     - 1,028
     - 1,028
     - 1
     - 5,233
   * - ``resets``
     - 11,756
     - 11,756
     - 6
     - 18,496
   * - ``delays``
     - 3,920
     - 3,920
     - 1
     - 13,016
   * - ``segments``
     - 4,843
     - 4,843
     - 15
     - 17,994
   * - ``enables``
     - 2,785
     - 2,785
     - 1
     - 8,937
   * - ``strobe``
     - 640
     - 640
     - 9
     - 5,208
   * - ``fifos``
     - 5,998
     - 5,998
     - 1
     - 11,608
   * - ``full``
     - 608
     - 608
     - 1
     - 3,868
   * - ``restart``
     - 3,009
     - 3,009
     - 1
     - 12,800
   * - ``clear_mask``
     - 2,525
     - 7,102
     - 53
     - 33,604
   * - ``clear_lanes``
     - 214
     - in ``clear_mask``
     - 1
     - in ``clear_mask``
   * - ``workload`` at the grade
     - not run
     - 10,640
     - not run
     - 13,117

The locked runs compare the same outputs as before, and none of their
comparisons was dropped. ``clear_mask`` compares more outputs, since it holds
``clear_lanes`` and new cases, and the status is now compared at every core
edge of every run. The lane's sign-off bench runs the same cases through
lane 0's partition and printed the same counts.

Mutants and the clear-mask replay, in this run:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 3.2 (3.2 release run)
     - 3.3 (this run)
   * - mutants, top, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20, one equivalent each
   * - mutants, lane, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - coverage, top / lane
     - 100% lines and branches
     - 100%: 650 and 232 / 261 and 88
   * - gate-level runs from random starts and all ones
     - all runs pass
     - all 12 top runs and 11 lane runs pass
   * - clear-mask replay, lane-bit swaps unseen
     - 0 of 120 (two runs)
     - 0 of 120 (one run)
   * - clear-mask replay, a lane bit cleared besides, unseen
     - 285 of 320
     - 0 of 320
   * - simulator time of all runs (``rtl_simulation_s``), top / lane
     - 12.2 s / 10.6 s
     - 15.0 s / 14.4 s

The survivors are those of 3.2: top 4 and 21, equivalent, and 105, lane 7's
gate held open, which only our pin check sees; lane 7, left to timing by the
specification (``runs/mutants-3.2.rst``).

What failed on the way
----------------------

Nothing failed in the release run. On the way, on development builds:

- The first through-run bench used window bounds that the generator chose,
  because the interface gave no edge for most status events. The interface
  gained Status timing first, and the bench then followed it.
- That bench made the simulator write a 6.3 MB C++ function from unrolled
  loops, and its build took 10 min 31 s where 3.2's whole bench took about
  2 minutes. The loops now take their bounds from variables, and the build
  takes 18 s.
- Our first CI rehearsal of the through-run bench, at 4303790, was stopped
  after 33 minutes for that reason. The rehearsal at bd5fa6a passed 31 of 31 checks in
  13 min 30 s on 6 processors with an empty HOME, beside this run.

Not run, and open
-----------------

- The bench counts a stopped lane's overflow from the ninth instant taken
  behind the stop. The interface, changed before the run (rows U21 to U31),
  counts it from ``m``, the last instant delivered, which is tighter when
  outputs wait at the stop. A bench that counts from ``m`` was finished after
  this run had started and is not in 3.3.
- No run sends a clear behind the last instant of a burst after an empty
  period (row U18), enables or resets a lane while its clock is stopped (rows
  U26, U27), or puts an event on the first two edges of a core reset (row
  U15).
- A take is seen only through the status or a lane's output, so windows
  close later than the take, and a bit may rise more than once inside a
  window (``runs/bench-3.3.rst``, Weaknesses).
- Power and drop take each SRAM at 3.0 mW, and the activity has no glitches.
- DRC ran on sign-off's sample of windows. The lane view's minimum period for
  ``core_clk`` stays 801.9 ps. The formal bounds are as in 3.2.
- Once the lock holds the 3.3 testbench, a whole sign-off of an earlier
  release from its own commit fails its ``lock`` check.
