Release 3.0
===========

Release 3.0 is commit 5dac717: the speed grade of release 2.0, with every
functional clock 10% faster (``runs/speed-3.0.rst``). We made a fresh clone of
it in the project folder, linked ``build`` to an empty folder, and ran::

    make signoff SIGNOFF_FLAGS=--release

This builds the lane from its RTL to GDS, views and hand-off set, the top
against the 3.0 lane's placed abstract and routed views to its GDS, views and
hand-off set, runs the whole sign-off of the lane and then of the top with the
release bars, and then our own scripts. It took 71 minutes on 8 threads, from
06:38 to 07:49, on a shared machine.

Summary
-------

From ``build/make-signoff-3.0/summary.txt``::

    PASS  gds-lane                209 s
    PASS  handoff-lane             38 s
    PASS  gds-convolver           333 s
    PASS  handoff-convolver        71 s
    PASS  signoff-lane            835 s
    PASS  signoff-convolver      1655 s
    PASS  equivalence              27 s
    PASS  scan                     86 s
    PASS  xcheck                    0 s
    PASS  gating                    2 s
    PASS  gating-netlist           35 s
    PASS  test-gating-netlist-bad     11 s
    PASS  xcheck-netlist           12 s
    PASS  test-xcheck-netlist-bad     11 s
    PASS  pin-check-netlist       116 s
    PASS  pin-check-netlist-x     148 s
    PASS  slvt                     10 s
    PASS  clock-reports            11 s
    PASS  lane-gate-report         16 s
    PASS  flat-timing             105 s
    PASS  handoff-check            62 s
    PASS  test-handoff-check-bad     22 s
    PASS  lane-pins                 4 s
    PASS  test-lane-pins-bad        5 s
    PASS  formal-units            273 s
    PASS  formal-fifo             123 s

    SIGNOFF PASS lane-3.0: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS convolver-3.0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNED OFF: all 26 steps passed

Both whole runs report ``release: true`` and no check left unrun. The clone sat
in the project's folder, so ``lock`` compared the limits and the locked
testbench and passed in both runs. Both ``record`` checks pass 16 of 16 against
``runs/signoff.csv``, whose 3.0 rows were written by the whole runs of the
same commit's layouts in the project's own build (``--record``). The release
build's routed DEFs are byte-identical to those (lane ``8d9758db``, top
``dd29493f``), and every figure of both ``report.json`` files is equal to the
recorded one but the simulation wall time. The goals pass: the grade's
periods (0.822, 2.9593 and 7.3982 ns), lane power 12.11 mW against 14.18 mW,
top power 183.6 mW against 199.5 mW, and both outlines.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - figure
     - lane
     - top
     - limit
   * - setup slack (recovery included), func SS / FF
     - +38.4 / +142.1 ps
     - +51.7 / +231.2 ps
     - 0 or more
   * - setup slack (recovery included), shift SS / FF
     - +784.9 / +802.7 ps
     - +554.3 / +656.0 ps
     - 0 or more
   * - hold slack (removal included), func SS / FF
     - +28.6 / +10.3 ps
     - +49.3 / +16.3 ps
     - 0 or more
   * - hold slack (removal included), shift SS / FF
     - +28.6 / +10.3 ps
     - +49.3 / +16.3 ps
     - 0 or more
   * - clock arrival, CORE_CLK, SS
     - 172.7 ps
     - 367.5 ps
     -
   * - clock skew / port skew
     - 24.0 / 13.1 ps
     - 22.2 / 14.7 ps
     -
   * - static IR drop, worst rail
     - 0.417% (2.92 mV)
     - 0.936% (6.55 mV)
     - 0.7% / 1.8%
   * - power at TT, workload, core clock at 0.822 ns
     - 12.11 mW
     - 183.6 mW
     - goals 14.18 / 199.5 mW
   * - outline (goal ``die_area_um2``)
     - 6,491 um2
     - 90,723 um2
     - 6,600 / 92,000 um2
   * - placed cells
     - 23,353
     - 25,919 and 20 SRAMs
     -
   * - DRC, judged rules
     - 0 (sign-off's window sample)
     - 0 (sign-off's window sample)
     - 0
   * - coverage, mutants (all / control)
     - 100%, 29 of 30 / 20 of 20
     - 100%, 28 of 30 / 18 of 20
     - 90%, 26 / 14

Our own steps of the same run: flat timing setup +58.0 ps and hold +10.4 ps
at worst (SS and FF, both modes), skew across the boundary 23.0 ps and inside
a partition 27.6 ps at most; trunk 207.4 ps to the partition pins, spread
3.3 ps, 405.7 ps to any flop; the 13 gate enables at +232.8 ps setup and
+133.6 ps hold at worst, the lane's 60 at +170.2 and +80.8 ps; SLVT lane
12.4%, top 20.5%, chip 13.4%; scan shift through all 43 chains; the partition
pin check over all nine bench runs on the routed netlists from 0 and from X;
the hand-off set read back within 2 ps.

Release 2.0 from its commit
---------------------------

Release 2.0 is built from e208c03. From a fresh clone of it with an empty
build folder, ``make gds-lane-2.0`` (8 threads) rebuilt the 2.0 lane from its
RTL through its GDS: the routed DEF is byte-identical to that of the 2.0
release run (``53894424``), and the GDS equal in content (KLayout's layout
comparison); the files differ only in the GDS header's time stamp.

Not run
-------

- No workload at every grade clock: the locked testbench keeps IN_CLK and the
  lane clocks at the specification's rates. Power at every grade clock is the
  estimate of ``runs/speed-3.0.rst``.
- DRC ran on sign-off's sample of windows, not the whole of either die.
- The top of release 2.0 was not rebuilt from its commit; its lane was.
