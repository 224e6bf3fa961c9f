Runs
====

One row per run that reached a stage. Timing is func mode at SS with 5% derates
and the specification's uncertainties. Before the clock tree, clocks are ideal
and the figures come from the layout tool's own estimate aimed at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 14 8 12 9 9 8 9 8 12 11

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - lane-place-1
     - 51b4054
     - detailed placement
     - +34.3
     - 0
     - not run
     - not run
     - not run
     - 25,189
     - 4,035
   * - top-place-1
     - 51b4054
     - detailed placement
     - -111.5
     - -20.97
     - not run
     - not run
     - not run
     - 18,135
     - not read

   * - top-place-2
     - 9fcc18e
     - detailed placement
     - +22.0
     - 0
     - not run
     - not run
     - not run
     - not read
     - not read
   * - lane-route-1
     - e56ae2b
     - GDS and views
     - +27.9
     - 0
     - +12.3
     - 0
     - 0
     - 26,077
     - 4,156
   * - lane-route-2
     - d4c63ae
     - GDS and views
     - +22.5
     - 0
     - +12.9
     - 11 tracks
     - 0
     - 26,088
     - 4,113
   * - top-trunk-1
     - dd563d3
     - GDS and views
     - +102.9
     - 0
     - +15.0
     - 0
     - 16 (routing check)
     - 25,224
     - 69,640 with macros
   * - top-ir-1
     - b7eec2f
     - route
     - +104.4
     - 0
     - +18.8
     - not read
     - 16 (routing check)
     - 26,609
     - not read
   * - top-abstract-1
     - 8c75b32
     - GDS
     - +82.4
     - 0
     - +18.0
     - not read
     - 0 (routing check)
     - 25,804
     - not read
   * - flat-timing-1
     - 0c22108
     - flat timing of both routed levels
     - +16.1
     - 0
     - +13.2
     - not run
     - not run
     - about 234,000
     - not read
   * - top-whole-1
     - 4cb3419, 8e41910
     - clean rebuild of both levels, whole sign-off of each: SIGNOFF PASS
     - +82.4
     - 0
     - +18.0
     - 0 (routing check)
     - 0 (sign-off deck)
     - 25,776 top, 26,088 lane
     - 27,948 core, top
   * - release-1.0
     - 19b2ad2
     - fresh clone, empty build folder, both levels to GDS and hand-off views,
       whole sign-off of each with the release bars: SIGNOFF PASS, all 18
       steps of ``make signoff`` pass
     - +82.4
     - 0
     - +18.0
     - 0 (routing check)
     - 0 (sign-off deck)
     - 25,776 top, 26,088 lane
     - 90,723 die, top
   * - lane-1.1 (development build)
     - 520b2f1
     - ECO of the routed 1.0 lane, whole sign-off of lane-1.1: every check
       passes but record, whose rows it then wrote
     - +22.5
     - 0
     - +12.9
     - 0 (routing check)
     - 0 (sign-off deck)
     - 26,103 lane
     - 6,491 die
   * - convolver-1.1 (development build)
     - 7cade09
     - the 1.0 top with the ECO'd lane, whole sign-off of convolver-1.1: every
       check passes but levels, which reads the lane run above
     - +82.4
     - 0
     - +18.0
     - 0 (routing check)
     - 0 (sign-off deck)
     - 25,776 top
     - 90,723 die, top
   * - release-1.1
     - 78a718f
     - fresh clone, empty build folder, release 1.0 built, ECO applied, whole
       sign-off of lane-1.1 and convolver-1.1 with the release bars: SIGNOFF
       PASS, all 24 steps of ``make signoff`` pass
     - +82.4
     - 0
     - +18.0
     - 0 (routing check)
     - 0 (sign-off deck)
     - 25,776 top, 26,103 lane
     - 90,723 die, top
   * - lane-route-3 (run 6)
     - 81e6d03
     - GDS and views; whole sign-off of lane-2.0: SIGNOFF PASS, 27 checks,
       11.58 mW
     - +37.1
     - 0
     - +6.8
     - 0 (routing check)
     - 0 (sign-off deck)
     - 22,813
     - 3,951.6
   * - release-2.0
     - e208c03
     - fresh clone, empty build folder, the 2.0 lane built from its RTL, the
       top against the 1.0 lane's views, whole sign-off of lane-2.0 and
       convolver-2.0 with the release bars: SIGNOFF PASS, all 28 steps of
       ``make signoff`` pass
     - +82.4
     - 0
     - +16.8
     - 0 (routing check)
     - 0 (sign-off deck)
     - 25,776 top, 22,813 lane
     - 90,723 die, top
   * - lane-3.0 (speed grade, run 4)
     - e9bfa53
     - the 2.0 RTL at 0.822 ns; GDS and views; whole sign-off of lane-3.0:
       SIGNOFF PASS, 27 checks, 12.11 mW
     - +38.4
     - 0
     - +10.3
     - 0 (routing check)
     - 0 (sign-off deck)
     - 23,353
     - 3,985.3
   * - convolver-3.0 (speed grade, run 3)
     - e9bfa53
     - laid out again at 0.822 ns against lane-3.0's views; whole sign-off of
       convolver-3.0: SIGNOFF PASS, 29 checks, 183.6 mW; flat +58.0 / +10.4 ps
     - +51.7
     - 0
     - +16.3
     - 0 (routing check)
     - 0 (sign-off deck)
     - 25,919 top, 23,353 lane
     - 90,723 die, top
   * - release-3.0
     - 5dac717
     - fresh clone, empty build folder, both levels built at the grade, whole
       sign-off of lane-3.0 and convolver-3.0 with the release bars: SIGNOFF
       PASS, all 26 steps of ``make signoff`` pass
     - +51.7
     - 0
     - +16.3
     - 0 (routing check)
     - 0 (sign-off deck)
     - 25,919 top, 23,353 lane
     - 90,723 die, top
   * - lane-3.1 (spares, ``runs/spares-3.1.rst``)
     - ef1c8ea
     - 3.0 lane with 42 spare islands, laid out again at 0.822 ns; GDS and
       views; whole sign-off of lane-3.1 (``--record``): SIGNOFF PASS,
       12.20 mW
     - +52.9
     - 0
     - +10.3
     - 0 (routing check)
     - 0 (sign-off deck)
     - 24,140 (840 spares)
     - 4,116.5
   * - convolver-3.1 (spares, ``runs/spares-3.1.rst``)
     - ef1c8ea
     - 80 spare islands, laid out again against lane-3.1's views; whole
       sign-off of convolver-3.1 (``--record``): SIGNOFF PASS, 184.6 mW; flat
       +58.9 / +10.3 ps
     - +68.4
     - 0
     - +17.9
     - 0 (routing check)
     - 0 (sign-off deck)
     - 26,636 top (1,600 spares), 24,140 lane
     - 90,723 die, top
   * - release-3.1
     - ef1c8ea
     - fresh clone, empty build folder, both levels built at the grade with
       their spares, whole sign-off of lane-3.1 and convolver-3.1 with the
       release bars: SIGNOFF PASS, all 33 steps of ``make signoff`` pass
     - +68.4
     - 0
     - +17.9
     - 0 (routing check)
     - 0 (sign-off deck)
     - 26,636 top, 24,140 lane
     - 90,723 die, top
   * - eco-3.2 (metal-only fix, ``runs/eco-3.2.rst``)
     - 5106b7c
     - clear mask on the spares of the routed 3.1 top, 159 spares in 35
       islands, sign-off's frozen and equivalence checks pass; not signed off
     - -1,023.6 (sticky registers)
     - not run
     - +9.2
     - 0 (routing check)
     - not run
     - 26,636 top, no cell added
     - 90,723 die, top
   * - convolver-3.2 (top laid out again, ``runs/release-3.2.rst``)
     - 024d3ad
     - 3.2 RTL, 3.1 pins from the pin table, 80 spare islands, against
       lane-3.1's views; whole sign-off of convolver-3.2 (``--record``):
       SIGNOFF PASS, 184.3 mW; flat +64.7 / +10.3 ps
     - +59.5
     - 0
     - +15.5
     - 0 (routing check)
     - 0 (sign-off deck)
     - 26,364 top (1,600 spares), 24,140 lane
     - 90,723 die, top
   * - release-3.2
     - 024d3ad
     - fresh clone, empty build folder, the 3.1 lane and the 3.2 top built at
       the grade, whole sign-off of lane-3.1 and convolver-3.2 with the
       release bars: SIGNOFF PASS, all 37 steps of ``make signoff`` pass
     - +59.5
     - 0
     - +15.5
     - 0 (routing check)
     - 0 (sign-off deck)
     - 26,364 top, 24,140 lane
     - 90,723 die, top
   * - lane-3.3 (workload at the grade, ``runs/release-3.3.rst``)
     - b9a9b6f
     - the 3.1 lane unchanged, whole sign-off of lane-3.3 (``--record``) with
       every clock of the workload at the grade: SIGNOFF PASS, 12.97 mW,
       135.168 Msps at the grade
     - +52.9
     - 0
     - +10.3
     - 0 (routing check)
     - 0 (sign-off deck)
     - 24,140 (840 spares)
     - 4,116.5
   * - convolver-3.3 (workload at the grade, ``runs/release-3.3.rst``)
     - b9a9b6f
     - the 3.2 top unchanged, whole sign-off of convolver-3.3 (``--record``)
       with every clock of the workload at the grade: SIGNOFF PASS, 192.2 mW,
       drop 1.26% (VSS)
     - +59.5
     - 0
     - +15.5
     - 0 (routing check)
     - 0 (sign-off deck)
     - 26,364 top (1,600 spares), 24,140 lane
     - 90,723 die, top
   * - release-3.3
     - bd5fa6a
     - fresh clone, empty build folder, the 3.1 lane and the 3.2 top built at
       the grade, whole sign-off of lane-3.3 and convolver-3.3 with the
       release bars: SIGNOFF PASS, all 38 steps of ``make signoff`` pass,
       192.2 mW and 12.97 mW with every clock at the grade
     - +59.5
     - 0
     - +15.5
     - 0 (routing check)
     - 0 (sign-off deck)
     - 26,364 top, 24,140 lane
     - 90,723 die, top
   * - lane-3.4 (``runs/release-3.4.rst``)
     - 9427479
     - the 3.1 lane unchanged, whole sign-off of lane-3.4 (``--record``) under
       the 3.4 testbench: SIGNOFF PASS, 12.97 mW, 135.168 Msps at the grade
     - +52.9
     - 0
     - +10.3
     - 0 (routing check)
     - 0 (sign-off deck)
     - 24,140 (840 spares)
     - 4,116.5
   * - convolver-3.4 (``runs/release-3.4.rst``)
     - 9427479
     - the top laid out again from the 3.4 RTL, whole sign-off of
       convolver-3.4 (``--record``): 28 checks pass, ``levels`` failed on a
       lane GDS newer than the lane's run; after lane-3.4 again, power,
       drop and levels pass (``--only``), 192.5 mW, drop 1.12% (VSS)
     - +42.9
     - 0
     - +12.3
     - 0 (routing check)
     - 0 (sign-off deck)
     - 27,499 top (1,700 spares), 24,140 lane
     - 90,723 die, top
   * - release-3.4, first attempt
     - 61715f4
     - fresh clone, empty build folder, ``make signoff`` with the release
       bars: SIGNOFF PASS at both levels (+66.8 / +17.0 ps, 192.5 mW), 37 of
       38 steps; ``pin-check-netlist-x`` failed ``restart`` from X, where
       the never-clocked core's stale answer and read pointer copy spread X
       (mended in c8f3547 and 9427479, so this layout is not the release)
     - +66.8
     - 0
     - +17.0
     - 0 (routing check)
     - 0 (sign-off deck)
     - 27,694 top, 24,140 lane
     - 90,723 die, top
   * - release-3.4
     - abdead5
     - fresh clone, empty build folder, the 3.1 lane and the 3.4 top built at
       the grade, whole sign-off of lane-3.4 and convolver-3.4 with the
       release bars: SIGNOFF PASS, all 38 steps of ``make signoff`` pass,
       192.5 mW and 12.97 mW with every clock at the grade
     - +42.9
     - 0
     - +12.3
     - 0 (routing check)
     - 0 (sign-off deck)
     - 27,499 top, 24,140 lane
     - 90,723 die, top

Records
-------

- ``rtl-freeze.rst``: the RTL freeze, what it rests on, and the surviving
  mutants.

- ``first-placement.rst``: first synthesis and placement of both levels, the
  choice of four clusters, and the top's long parser paths.
- ``lane-route-1.rst``: the lane's clock trees, routing, GDS and views, the lead
  of LANE_CLK over CORE_CLK, port buffers, and hold repair on extracted routes.
- ``lane-route-2.rst``: scan chains kept from ending on synchronizer stages,
  which closes the lane's crossings check.
- ``top-trunk.rst``: the top's clock trunk, gated SRAM branches and trees,
  routing and GDS, the SRAM clocks' lead over the registers, and the macros put
  on the routing tracks.
- ``flat-timing-1.rst``: the routed top with the routed lane in every
  partition, timed flat in both modes at SS and FF, with the boundary paths and
  the clock budgets across the levels.
- ``top-parser-pipeline.rst``: the top's parser paths registered, from -111.5
  to +22.0 ps.
- ``top-ir-1.rst``: the top's static drop, from 9.7% to 0.7% on VDD and from
  7.5% to 0.9% on VSS, with a dense M8 and M9 mesh fed over each bump's pad.
- ``top-abstract-1.rst``: the lane abstract's obstructions cut back from its
  signal pins, which clears the top's 16 end-of-line markers, and the lane's
  constraints read twice in its tree stage.
- ``top-whole-1.rst``: both levels rebuilt from an empty build folder and
  signed off whole, the lane and then the top (SIGNOFF PASS at 8e41910), with
  flat timing, the trunk and gate reports and the SLVT share on the same build.
- ``gating-netlist-1.rst``: the disabled case on the routed top with the routed
  lane in every partition, in the simulator: no edge at the six disabled
  lanes' pins, lanes 2 and 5 bit-exact to the model.
- ``handoff-check-1.rst``: stand-alone hand-off SDCs, and each level's hand-off
  folder timed alone against the routed build within 0.09 ps in both modes at
  SS and FF.
- ``pin-check-1.rst``: the partition clock pin check over every testbench run,
  on the RTL and on the routed netlists, the open-gate mutants it catches, and
  the X-start failure of ``segments`` on the netlists.
- ``release-1.0.rst``: release 1.0 at 19b2ad2, ``make signoff`` with the
  release bars from a fresh clone: both levels SIGNOFF PASS, all 18 steps
  pass, with the figures and what was not run.
- ``eco-1.1.rst``: the output FIFO's reset-order fault, its fix, and the ECO
  on the routed lane, with its figures before and after.
- ``formal-fifo-1.rst``: the formal check of the output FIFO's reset order,
  proved on release 1.1 and failing on 1.0.
- ``release-1.1.rst``: release 1.1 at 78a718f, ``make signoff`` with the
  release bars from a fresh clone: both levels SIGNOFF PASS, all 24 steps
  pass, with the figures and what was not run.
- ``power-1.rst``: the lane's power at the workload in release 1.1, by class
  and by unit, from the release 1.1 sign-off run's per-instance power.
- ``power-2.0.rst``: the lane's power at the workload in release 2.0 against
  1.1, by class and by unit, with the changes and their savings.
- ``lane-route-3.rst``: the lane of release 2.0 laid out again, six runs, with
  the paths that limit it and flat timing with it.
- ``formal-units-1.rst``: the changed units of release 2.0 proved equal to
  release 1.1, and the checks failing on wrong copies.
- ``release-2.0.rst``: release 2.0 at e208c03, ``make signoff`` with the
  release bars from a fresh clone: both levels SIGNOFF PASS, all 28 steps
  pass, with the figures, the rebuild of release 1.1's lane from its commit,
  and what was not run.
- ``mutants-2.0.rst``: the four unexplained survivors of release 2.0's
  mutant draw, two equivalent, one left to timing by the specification, and
  the lane's overflow flag, which the new run ``full`` catches.
- ``speed-1.rst``: the 2.0 layouts timed at the 3.0 grade before any change,
  by class of path, with what each miss asked of 3.0.
- ``speed-3.0.rst``: release 3.0 at the speed grade, the lane's four and the
  top's three runs, the signed-off layouts, figures before and after, and the
  power at the grade.
- ``release-3.0.rst``: release 3.0 at 5dac717, ``make signoff`` with the
  release bars from a fresh clone: both levels SIGNOFF PASS, all 26 steps
  pass, with the figures, the rebuild of release 2.0's lane from its commit,
  and what was not run.
- ``mutants-3.1.rst``: lane 0 disabled in traffic by the new run ``restart``,
  which catches every shorter closing count of lane 0, and the 3.1 draw with
  its survivors.
- ``mutants-3.2.rst``: the clear mask's review rows Y11 and Y17 in
  ``clear_mask``, the new run ``clear_lanes``, the replay of both runs under
  wiring faults of the mask (all 120 swaps of two lane bits seen, against 115
  before), and the 3.2 draw with its survivors.
- ``bench-3.3.rst``: the bench's clock plusargs and the grade setting, the
  status compared through every run against a generated trace, the merged
  ``clear_mask`` with cases for rows Y9 and Y17, counts of compares before and
  after, faults that only the new compare catches, and the 3.3 draws.
- ``mtbf-1.rst``: the synchronizers' failure rate, from SPICE
  characterization of the first-stage cells and the routed layouts' resolution
  times, on the 3.0 layouts and on 3.1 with the overflow toggle's third flop.
- ``spares-3.1.rst``: the spare islands of both levels against the plan, the
  runs that led to the signed-off layouts, the limiting paths and the figures
  before and after.
- ``release-3.1.rst``: release 3.1, ``make signoff`` with the release bars from
  a fresh clone, with the rebuild of release 3.0's lane from its commit and
  what was not run.
- ``eco-3.2.rst``: the metal-only attempt at release 3.2 on the routed 3.1
  top, its plan, stage and seven forms, and why it missed setup at every
  sticky register.
- ``release-3.2.rst``: release 3.2, the top laid out again from the 3.2 RTL,
  ``make signoff`` with the release bars from a fresh clone, the comparison
  with 3.1, the rebuild of release 3.1 from its commit, and what was not run.
- ``release-3.3.rst``: release 3.3, the 3.2 layouts signed off with the
  workload at every grade clock and the status compared through each bench
  run, ``make signoff`` with the release bars from a fresh clone, power, drop
  and throughput against 3.2, and what was not run.
- ``bench-3.4.rst``: CORE_CLK stop and start events in the bench, the status
  edges of a core reset, the lane overflow windows, the four reset cases in
  ``restart`` seen failing on the 3.3 RTL and passing on 3.4, the restart
  phases that lock 3.3's probe port up, and the 3.4 draws.
- ``release-3.4.rst``: release 3.4, the top laid out again from RTL whose
  resets act with the receiving clock stopped, ``make signoff`` with the
  release bars from a fresh clone, figures against 3.3, and what was not run.
