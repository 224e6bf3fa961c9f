Release 1.1
===========

Release 1.1 is commit 78a718f: release 1.0 (19b2ad2) with the output FIFO's
reset order changed by a patch and a functional ECO on the routed lane
(``runs/eco-1.1.rst``). We cloned it into a fresh folder, linked ``build`` to an
empty folder, and ran::

    make signoff SIGNOFF_FLAGS=--release

This builds release 1.0 of both levels from synthesis to GDS, applies the ECO
to the routed lane, writes the 1.1 GDS, views and hand-off sets of both levels,
runs the whole sign-off of the lane and then of the top of release 1.1 with the
release bars, and then our own scripts. It took 76 minutes on 8 threads, from
20:49 to 22:04, on a shared machine.

Summary
-------

From ``build/make-signoff-1.1/summary.txt``::

    PASS  gds-lane                225 s
    PASS  handoff-lane             49 s
    PASS  gds-convolver           357 s
    PASS  handoff-convolver        78 s
    PASS  signoff-lane            912 s
    PASS  signoff-convolver      1831 s
    PASS  equivalence-eco          19 s
    PASS  scan                     98 s
    PASS  xcheck                    0 s
    PASS  gating                    2 s
    PASS  gating-netlist           42 s
    PASS  test-gating-netlist-bad     12 s
    PASS  xcheck-netlist           13 s
    PASS  test-xcheck-netlist-bad     14 s
    PASS  pin-check-netlist       223 s
    PASS  pin-check-netlist-x     164 s
    PASS  test-pin-check-netlist-x-bad     44 s
    PASS  slvt                     13 s
    PASS  clock-reports            14 s
    PASS  flat-timing             123 s
    PASS  handoff-check            76 s
    PASS  test-handoff-check-bad     29 s
    PASS  frozen-top               77 s
    PASS  test-frozen-top-bad      84 s

    SIGNOFF PASS lane-1.1: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS convolver-1.1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNED OFF: all 24 steps passed

Both whole runs report ``release: true`` and no check left unrun. The lock
check had nothing to compare in that clone, which stood outside the project's
folder, so it was run again from a clone of the same commit in its usual place,
where it passed for both configurations (``--only lock``). The top's ``levels``
check reads the lane's run of the same build (``lane: PASS``), and both
``record`` checks pass 16 of 16 against ``runs/signoff.csv``.

The ECO's checks in the lane's run::

    PASS  frozen       6 of 6 items passed
            note: clock_tree: frozen.except allows 4 changes
            note: placement: frozen.except allows 4 changes
    PASS  goals        5 of 5 items passed
    figures: cells_added=19 cells_removed=4 cells_resized=0 cells_moved=0 nets_rerouted=34

At the top, ``frozen`` passes 3 of 3 (ports, netlist and clock tree against the
1.0 netlist), and its goals (no cell added, removed or resized, slack within
5 ps of 1.0) pass 7 of 7 with the outline and throughput goals.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - figure
     - lane
     - top
     - limit
   * - setup slack, func SS / FF
     - +22.5 / +149.1 ps
     - +82.4 / +286.3 ps
     - 0 or more
   * - setup slack, shift SS / FF
     - +873.3 / +887.3 ps
     - +624.3 / +729.3 ps
     - 0 or more
   * - hold slack, SS / FF (both modes)
     - +32.4 / +12.9 ps
     - +46.8 / +18.0 ps
     - 0 or more
   * - clock arrival, CORE_CLK, SS
     - 142.6 ps
     - 341.8 ps
     -
   * - clock skew / port skew
     - 14.2 / 10.2 ps
     - 14.5 / 7.2 ps
     -
   * - static IR drop, worst rail
     - 0.327% (2.29 mV)
     - 0.837% (5.86 mV)
     - 0.7% / 1.8%
   * - power at TT, workload
     - 17.7 mW
     - 227.8 mW
     -
   * - outline (goal ``die_area_um2``)
     - 6,491 um2
     - 90,723 um2
     - 6,600 / 92,000 um2
   * - placed cells
     - 26,103
     - 25,776 and 20 SRAMs
     -
   * - DRC, judged rules
     - 0 (sign-off's window sample)
     - 0 (sign-off's window sample)
     - 0
   * - LVS
     - clean
     - clean
     - clean
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 90%
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 26 / 14
   * - gate-level runs, synthesized and final netlists
     - 16 of 16
     - 16 of 16
     - all
   * - lane throughput (``bench_lane_msps``)
     - 122.88 Msps
     - 122.88 Msps
     - 122.88

Our own scripts on the same build:

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - script
     - result
     - limit
   * - equivalence, ECO'd lane to the patched RTL
     - equivalent
     -
   * - testbench from X on the routed netlists, 8 runs
     - all pass, lane 7 delivers all of ``segments``
     - all
   * - the same with the 1.0 lane (bad input)
     - fails on lane 7 as recorded for 1.0
     - must fail
   * - pin check on the routed netlists, 8 runs from 0
     - all pass, last gated edge 13
     - 22
   * - four-state check, RTL and routed netlists
     - pass, pass
     - no X at an output
   * - gating on the routed netlists
     - 0 edges at six disabled lanes
     - 0
   * - scan shift, lane / top with lanes
     - 5 and 43 chains pass
     - all
   * - flat timing, setup / hold (func SS / FF)
     - +16.1 / +13.2 ps
     - 0 or more
   * - flat, skew across the boundary, func / shift (SS)
     - 19.3 / 55.2 ps
     - 100 ps
   * - trunk to the partition pins, latest, spread (SS)
     - 213.8 ps, 2.8 ps
     - 245 ps, 30 ps
   * - core_clk pin to any flop (SS)
     - 371.6 ps
     - 595 ps
   * - SLVT share, chip
     - 5.3%
     - 28%
   * - hand-off read-back, 8 runs
     - within 0.09 ps
     - 2 ps
   * - top's own layout against 1.0 (GDS)
     - identical, the lane cell aside
     - identical

Some lines of the reports::

    segments   PASS  bench PASS, pin check PASS, latest gated edge after a disabling take: 13 edges, 22.6 s
    PIN CHECK PASS: 8 runs
    Verdict: EQUIVALENT (exit 0)
    flat_timing shift_FF: worst hold 13.2 ps, lanes[7].partition/segment.ready$_DFF_P_/QN to lanes[7].partition/word_data[10]$_DFF_P_/SI
    gds_compare: convolver: 392515 instances and its own shapes as before, 233 cells placed by it as before, changed: lane
    lane func FF: setup +148.62 ps (reference +148.60, +0.02), hold +13.19 ps (reference +13.19, +0.00), 0 unconstrained, 0 SDC warnings, constraints as applied, PASS
    chip (8 lane + convolver): 234600 cells, 201832 RVT (86.0%), 20340 LVT (8.7%), 12428 SLVT (5.3%)

Release 1.0 on the same build
-----------------------------

The 1.0 configurations are kept. From a clone of 78a718f in the project's
folder, linked to the build above, we then ran::

    make signoff RELEASE=1.0 SIGNOFF_FLAGS=--release

Release 1.0's stages were up to date, so only its own hand-off views were
written. Its whole runs and scripts, as at 19b2ad2, took 66 minutes, from 22:04
to 23:10::

    PASS  signoff-lane           1062 s
    PASS  signoff-convolver      2043 s
    PASS  pin-check-netlist       201 s
    PASS  flat-timing             133 s
    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS convolver: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNED OFF: all 18 steps passed

The lock check passed in both, and every figure equals release 1.0's.

What was not run, or rests on estimates
---------------------------------------

- DRC ran on sign-off's sample of 10 um windows, as at 1.0, not on the whole
  of either die.
- The SRAMs are black boxes for DRC and LVS with a typical-only timing view,
  so SRAM paths, power and static drop are estimates. ASAP7 has no LVS deck.
- At the top, sign-off's frozen check compares ports, netlist and clock tree
  only. Placement, pins and wires of the top's own layout are compared by our
  ``frozen-top`` on the GDS (``signoff/pending``, a row of our own).
- The formal check of the reset order runs in CI and not in this run. Its
  content properties are bounded at 60 steps (``runs/formal-fifo-1.rst``).
- A top mutant that leaves lane 7's gate open (106) survives the sign-off
  testbench; our pin check catches that kind of fault on the RTL.
- TT was not read back by the hand-off check, and the GDS, LEF and clock
  reports of the hand-off sets are copied, not read.
