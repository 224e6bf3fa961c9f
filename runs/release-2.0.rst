Release 2.0
===========

Release 2.0 is commit e208c03. We made a fresh clone of it in the project
folder, linked ``build`` to an empty folder, and ran::

    make signoff SIGNOFF_FLAGS=--release

This builds the 2.0 lane from its RTL to GDS, views and hand-off set, the top
against the 1.0 lane's views to its routed DEF, the top's GDS with the 2.0
lane, its views and hand-off set, runs the whole sign-off of the lane and then
of the top with the release bars, and then our own scripts. It took 71 minutes
on 8 threads, from 01:53 to 03:04, on a shared machine.

Summary
-------

From ``build/make-signoff-2.0/summary.txt``::

    PASS  gds-lane                183 s
    PASS  handoff-lane             40 s
    PASS  gds-convolver           272 s
    PASS  handoff-convolver        64 s
    PASS  signoff-lane            811 s
    PASS  signoff-convolver      1781 s
    PASS  equivalence              29 s
    PASS  scan                     92 s
    PASS  xcheck                    0 s
    PASS  gating                    2 s
    PASS  gating-netlist           26 s
    PASS  test-gating-netlist-bad      9 s
    PASS  xcheck-netlist            8 s
    PASS  test-xcheck-netlist-bad     11 s
    PASS  pin-check-netlist       132 s
    PASS  pin-check-netlist-x     164 s
    PASS  slvt                      9 s
    PASS  clock-reports            10 s
    PASS  lane-gate-report         15 s
    PASS  flat-timing             101 s
    PASS  handoff-check            65 s
    PASS  test-handoff-check-bad     26 s
    PASS  top-layout                5 s
    PASS  test-top-layout-bad       6 s
    PASS  lane-pins                 5 s
    PASS  test-lane-pins-bad        4 s
    PASS  formal-units            276 s
    PASS  formal-fifo             132 s

    SIGNOFF PASS lane-2.0: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS convolver-2.0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNED OFF: all 28 steps passed

Both whole runs report ``release: true`` and no check left unrun. The clone sat
in the project's folder, so ``lock`` compared the limits and the locked
testbench and passed in both runs. Both ``record`` checks pass 16 of 16
against ``runs/signoff.csv``. The top's ``levels`` check reads the lane's run
of the same build. The goals pass: lane power 11.58 mW against 14.18 mW, top
power 178.7 mW against 199.5 mW, and both outlines.

The lane's routed DEF is the one of the 2.0 lane's run 6
(``runs/lane-route-3.rst``) byte for byte, and the top's is that of releases
1.0 and 1.1 (``top-layout``).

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
     - +37.1 / +152.1 ps
     - +82.4 / +290.4 ps
     - 0 or more
   * - setup slack (recovery included), shift SS / FF
     - +867.3 / +884.5 ps
     - +624.3 / +729.3 ps
     - 0 or more
   * - hold slack (removal included), func SS / FF
     - +27.2 / +11.1 ps
     - +46.8 / +18.0 ps
     - 0 or more
   * - hold slack (removal included), shift SS / FF
     - +17.6 / +6.8 ps
     - +46.8 / +16.8 ps
     - 0 or more
   * - clock arrival, CORE_CLK, SS
     - 168.5 ps
     - 341.8 ps
     -
   * - clock skew / port skew
     - 28.3 / 14.9 ps
     - 14.5 / 7.2 ps
     -
   * - static IR drop, worst rail
     - 0.339% (2.37 mV)
     - 0.823% (5.76 mV)
     - 0.7% / 1.8%
   * - power at TT, workload
     - 11.58 mW
     - 178.7 mW
     - goals 14.18 / 199.5 mW
   * - outline (goal ``die_area_um2``)
     - 6,491 um2
     - 90,723 um2
     - 6,600 / 92,000 um2
   * - placed cells
     - 22,813
     - 25,776 and 20 SRAMs
     -
   * - DRC, judged rules
     - 0 (sign-off's window sample)
     - 0 (sign-off's window sample)
     - 0
   * - coverage, mutants (all / control)
     - 100%, 28 of 30 / 20 of 20
     - 100%, 28 of 30 / 18 of 20
     - 90%, 26 of 30 / 14 of 20

Our own scripts on the same build:

- Flat timing, all eight lanes in place: setup +63.7 ps (func SS), hold
  +11.2 ps (func and shift FF), boundary paths +122.0 ps setup and +35.8 ps
  hold at worst, skew across the boundary 15.1 ps in func and 52.3 ps in shift,
  inside a partition 16.6 ps and 61.3 ps, pin to the latest flop 391.8 ps and
  180.2 ps inside a partition (SS).
- Top gate enables: all 13 with setup +382.0 ps and hold +116.7 ps at worst;
  trunk to the partition pins 214.3 ps, 2.8 ps apart (SS). The lane's 60 gate
  enables: setup +217.1 ps and hold +82.1 ps at worst.
- Scan shift: the lane's five chains (1,466, 1,467, 1,467, 1,467 and 55
  flops) and the top's 43 with the lane in every partition pass; the copy with
  two chains crossed fails on those two.
- Gating on the routed netlists: 0 edges at the six disabled lanes, 9,768 at
  lanes 2 and 5; the partition pin check passes all 8 runs from 0 and from X.
- Equivalence of the placed and routed lane with the RTL: EQUIVALENT.
- SLVT: lane 9.2%, top 15.4%, chip 10.0%.
- Hand-off read-back: all eight runs within 0.98 ps of the build.
- Formal: the gain ring and the segment unit proved equal to 1.1, the lane
  compared for 103 steps (bounded), the output FIFO's reset order proved.

Release 1.1 from its commit
---------------------------

Release 1.1 stays buildable from its commit. A fresh clone of 78a718f with an
empty build folder ran ``make gds-lane-1.1 FLOW_THREADS=6`` from 23:40 to
23:46 on the same machine: release 1.0's lane to its routed DEF, the ECO and
the 1.1 lane's GDS, and the patched RTL's synthesis. Both the 1.0 lane's routed
DEF and the ECO'd lane's DEF equal those of the release 1.1 run byte for byte.
Its top and whole sign-off were not rerun.

Not run
-------

- DRC on the whole of either die: sign-off's deck ran on its sample of windows
  (lane 36 of 72, top 184 of 918).
- The lane-level formal comparison beyond 103 steps, and with scan shift or an
  X start; ``test-formal-lane-bad`` (about five minutes) is not a step of
  ``make signoff``.
- Release 1.0 and 1.1's whole sign-off, which their own commits run.
