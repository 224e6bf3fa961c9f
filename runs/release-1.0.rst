Release 1.0
===========

Release 1.0 is commit 19b2ad2. We cloned it into a fresh folder beside the
working copy, linked ``build`` to an empty folder, and ran::

    make signoff SIGNOFF_FLAGS=--release

This builds both levels from synthesis to GDS and hand-off views, the lane
first, runs the whole sign-off of the lane and then of the top with the
release bars (``signoff run --release``, under which nothing may be open and
the goals are in), and then our own scripts. It took 77 minutes on 8 threads,
from 15:58 to 17:15, on a shared machine. The layout stages repeat exactly at
a fixed thread count, and every figure below equals the one of the earlier
clean rebuild (top-whole-1) at 4cb3419 and 8e41910.

Summary
-------

From ``build/make-signoff/summary.txt``::

    PASS  gds-lane                219 s
    PASS  handoff-lane             44 s
    PASS  gds-convolver           403 s
    PASS  handoff-convolver        81 s
    PASS  signoff-lane           1091 s
    PASS  signoff-convolver      1991 s
    PASS  equivalence              31 s
    PASS  scan                     98 s
    PASS  xcheck                    1 s
    PASS  gating                    1 s
    PASS  gating-netlist           36 s
    PASS  test-gating-netlist-bad     11 s
    PASS  pin-check-netlist       304 s
    PASS  slvt                     14 s
    PASS  clock-reports            11 s
    PASS  flat-timing             135 s
    PASS  handoff-check            72 s
    PASS  test-handoff-check-bad     29 s

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS convolver: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNED OFF: all 18 steps passed

Both whole runs report ``release: true`` and no check left unrun. The top's
``levels`` check reads the lane's run of the same build (``lane: PASS``), and
both ``record`` checks pass 16 of 16 against ``runs/signoff.csv``. The lock
check passed at both levels.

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
     - +22.5 / +149.0 ps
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
   * - clock skew / port skew / clock slew
     - 14.2 / 10.2 / 27.0 ps
     - 14.5 / 7.2 / 24.6 ps
     -
   * - static IR drop, VDD / VSS
     - 0.311% / 0.327%
     - 0.744% / 0.837%
     - 0.7% / 1.8%
   * - power at TT, workload
     - 17.7 mW
     - 227.8 mW (lanes at 17.72 mW each)
     -
   * - outline (goal ``die_area_um2``)
     - 6,491 um2
     - 90,723 um2
     - 6,600 / 92,000 um2
   * - placed cells
     - 26,088
     - 25,776 and 20 SRAMs
     -
   * - DRC, judged rules
     - 0 (36 of 72 windows)
     - 0 (184 of 918 windows)
     - 0
   * - LVS
     - clean, 27,814 nets
     - clean, 27,616 nets
     - clean
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 90%
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 18 of 20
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
   * - flat timing, setup / hold (func SS / FF)
     - +16.1 / +13.2 ps
     - 0 or more
   * - flat, skew across the boundary, func / shift (SS)
     - 19.3 / 55.2 ps
     - 100 ps
   * - flat, core_clk to the latest of 47,050 flops / mean (SS)
     - 371.6 / 353.3 ps
     - 595 ps
   * - flat, partition pin to flop, spread at the pins (SS)
     - 145.5 ps, 2.9 ps
     - 350 ps, 30 ps
   * - trunk to the partition pins, latest (SS)
     - 213.8 ps
     - 245 ps
   * - 13 gate enables, worst setup / hold
     - +382.0 / +116.7 ps
     - 0 or more
   * - SLVT share, lane / top / chip
     - 4.1% / 15.4% / 5.3%
     - 28%
   * - scan shift, lane / top with lanes
     - 5 and 43 chains pass
     - all
   * - equivalence, routed lane to RTL
     - equivalent
     -
   * - gating on the routed netlists
     - 0 edges at six disabled lanes
     - 0
   * - pin check on the routed netlists, 8 runs from 0
     - all pass, last gated edge 13
     - 22
   * - hand-off read-back, 8 runs
     - within 0.09 ps
     - 2 ps

Some lines of the reports::

    flat_timing func_SS: worst setup 16.1 ps, lanes[5].partition/cluster[0].ring.acc_q[0][0]$_DFFE_PP_/QN to lanes[5].partition/cluster[0].ring.acc_q[7][10]$_DFFE_PP_/D
    flat_timing func_FF: worst hold 13.2 ps, lanes[7].partition/segment.ready$_DFF_P_/QN to lanes[7].partition/word_data[10]$_DFF_P_/SI
    trunk to partition pins, latest: 213.8 ps, pass
    convolver func FF: setup +272.07 ps (reference +272.15, -0.09), hold +18.24 ps (reference +18.24, +0.00), 0 unconstrained, 0 SDC warnings, constraints as applied, PASS
    HANDOFF PASS: 8 runs, slack within 2 ps of the reference
    PIN CHECK PASS: 8 runs
    chip (8 lane + convolver): 234480 cells, 201712 RVT (86.0%), 20340 LVT (8.7%), 12428 SLVT (5.3%)

What was not run, or rests on estimates
---------------------------------------

- DRC ran on sign-off's sample of 10 um windows: 36 of the lane's 72 and 184
  of the top's 918. The rest of each die was not run through the deck in this
  release. Earlier draws with other seeds passed too (top-whole-1), and their
  overlap was not counted. Markers in 13 (lane) and 16 (top) rules that stock
  blocks break too are not judged.
- The SRAMs are black boxes for DRC and LVS, taken as their LEF pins, and the
  lanes at the top are traced to their pins. ASAP7 has no LVS deck, so LVS
  traced metal to the cells' pins and extracted no devices.
- The SRAM has a typical-only timing view, so every path through it, the power
  and the static drop are estimates. Power adds 3 mW for each SRAM.
- The top's sign-off timing takes the lanes as their Liberty views. Flat timing
  is our own script.
- Two top mutants that leave a disabled lane's gate open survive the sign-off
  testbench, because sign-off lets no testbench probe a partition pin. Our own
  pin check catches both (run record *Partition clock pin check*). The other
  survivors are explained in the RTL freeze record.
- The pin check on the routed netlists starts every register at 0. From X, the
  ``segments`` run fails there on lane 7's first enable after power-up, which
  we read as pessimism of a gate-level mux with an X select
  (``make pin-check-netlist-x``, not part of ``make signoff``).
- TT was not read back by the hand-off check, and the GDS, LEF and clock
  reports of the hand-off set are copied, not read.
