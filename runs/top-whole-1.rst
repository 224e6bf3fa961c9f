Both levels rebuilt from a clean build and signed off
=====================================================

Both levels were built from an empty ``build/`` at commit 4cb3419 with 8
threads: ``make route-lane``, then ``make gds-lane handoff-lane`` (1:23), then
``make gds-convolver handoff-convolver`` (about 17 minutes, beside the lane's
whole run). The layout inputs are those of top-abstract-1 (8c75b32), and the
routed top gave the same sign-off slack as that run to the picosecond.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
     - time
   * - ``signoff run signoff/lane.toml -j 6``
     - 4cb3419
     - SIGNOFF PASS, 27 checks; record 16 of 16 within 2% of the recorded figures
     - 22:37
   * - ``signoff run signoff/convolver.toml -j 12 --record``
     - 4cb3419
     - SIGNOFF FAIL: every check passed, and only the three rows of
       ``signoff/pending`` (drc, levels, record) failed, since nothing failed
       under them any more; the figures were written to ``runs/signoff.csv``
     - 25:37
   * - ``signoff run signoff/convolver.toml -j 12``
     - 8e41910 (rows removed, figures recorded)
     - SIGNOFF PASS, 30 checks
     - 22:33

Excerpt of the top's last run::

    PASS  slack        42 of 42 items passed, 156 s
    PASS  corners      11 of 11 items passed, 156 s
    PASS  gatesim      16 of 16 items passed, 309 s
    PASS  lvs          7 of 7 items passed, 518 s
    PASS  ir           2 of 2 items passed, 590 s
    PASS  mutants      2 of 2 items passed, 852 s
    PASS  drc          3 of 3 items passed, 1353 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_lane_msps=122.88 synth_cells=14665 die_area_um2=90723 core_area_um2=27948
      cell_area_um2=3450.3 wire_length_um=4.4618e+05 power_mw=227.8 period_ns=0.9042
      setup_slack_ns=0.082397 hold_slack_ns=0.018038 timed_endpoints=22284 exceptions=12
      excepted_endpoints=2046 max_delays_ns=0.904
    SIGNOFF PASS convolver: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of the top's last run
-----------------------------

- Slack: setup +82.4 ps (func, SS), hold +18.0 ps (FF, both modes).
- Clocks: mean arrival at the top's registers 341.8 ps at SS, skew 14.5 ps,
  port skew 7.2 ps, clock slew 24.6 ps.
- Static drop with the workload's activity at the 420 feed points of each rail:
  VDD 0.744% (5.21 mV), VSS 0.837% (5.86 mV), limit 1.8%.
- Power 227.8 mW, of which 216.7 mW are the SRAMs at ``macro_mw`` 3.0 and each
  lane counts with the 17.72 mW of its own run.
- DRC: 0 violations of judged rules. ``gds/wires`` and ``gds/cells`` find the
  database and the GDS equal.
- Levels: the lane's whole run in ``build/signoff/lane`` says PASS on the same
  GDS and RTL; 205,164 cells over all levels.

Notes of the run that limit what it says
----------------------------------------

- The DRC deck ran on 184 of the die's 918 windows of 10 um, the sample that
  sign-off draws for a die of this size, and 179,818 markers lie in 16 rules
  that stock blocks break too and are not judged. Further draws are in
  the section below.
- The SRAMs are black boxes for LVS and DRC (taken as their LEF pins), and
  their timing views are typical only, so paths through them are estimates.
- The lanes are traced to their pins at the top and timed by their Liberty
  views; their inside is judged by the lane's own run and by the flat run
  below.
- Mutant survivors at the top (2, 19, 105, 109) are those explained in
  ``rtl-freeze.rst``; the bars are met.

Our own reports on the same build
---------------------------------

``make flat-timing clock-reports slvt`` on the same build, at 4cb3419:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - func SS
     - shift SS
     - func FF
     - shift FF
   * - worst setup, flat (ps)
     - 0
     - +16.1
     - +617.4
     - +283.4
     - +726.1
   * - worst hold, flat (ps)
     - 0
     - +32.5
     - +32.5
     - +13.2
     - +13.2
   * - skew across the boundary (ps)
     - 100
     - 19.3
     - 55.2
     - 11.2
     - 38.0
   * - ``core_clk`` pin to any flop (ps)
     - 595
     - 371.6
     - 371.6
     - 226.4
     - 226.4
   * - partition pin to flop (ps)
     - 350
     - 145.5
     - 145.5
     - 90.6
     - 90.6
   * - skew within a partition (ps)
     - 80
     - 5.7
     - 43.4
     - 7.7
     - 33.6
   * - spread at the partition pins (ps)
     - 30
     - 2.9
     - 2.9
     - 2.5
     - 2.5

The trunk report gives 213.8 ps at the latest partition pin at SS (limit 245)
and a spread of 2.8 ps there; the top's 2,378 registers have a mean of 341.2
ps. The gate report finds every one of the 13 enables met in every scene with
no exception: worst setup +382.0 ps (bank gate 0, func SS), worst hold +116.7
ps (lane gate 0, func FF). SLVT share: lane 4.1%, top 15.4%, the whole chip
5.3% (limit 28%).

Compared with flat-timing-1 (0c22108), the worst flat paths are the same,
inside the lanes. The boundary skew rose from 11.1 to 19.3 ps in func and the
pin-to-flop insertion from 363.1 to 371.6 ps, since the top was synthesized and
placed again in top-abstract-1.

Further DRC draws
-----------------

Sign-off's DRC judges a sample of windows. Further draws were run on the
same GDS, each as ``signoff run ... --only drc --seed N`` with its own
``--out``:

- top, seeds 2, 3 and 4: each PASS, 0 violations of judged rules on 184 of
  the 918 windows (181,388, 179,332 and 180,023 markers in the 16 rules that
  stock blocks break too);
- lane, seed 2: PASS, 0 violations on 36 of the 72 windows (14,317 such
  markers).

How far the draws overlap was not counted, so the share of each die that the
deck has seen is not known; at most 736 of the top's 918 windows.

The whole flow from a clean clone
---------------------------------

``make signoff`` on a fresh clone at 6f1c8bb, outside this work area, with an
empty build folder: every level built to GDS and views, both whole sign-off
runs, then our own scripts. All 12 steps passed in 61:55::

    PASS  gds-lane                141 s
    PASS  handoff-lane             25 s
    PASS  gds-convolver           302 s
    PASS  handoff-convolver        41 s
    PASS  signoff-lane           1031 s
    PASS  signoff-convolver      1944 s
    PASS  equivalence              32 s
    PASS  scan                    119 s
    PASS  xcheck                    0 s
    PASS  gating                   28 s
    PASS  slvt                     12 s
    PASS  clock-reports            40 s

    SIGNOFF PASS lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS convolver: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNED OFF: all 12 steps passed

Each level's figures equal those of the runs above. Outside the work area the
locked limits are not beside the project, so the lock check had nothing to
compare there and is not applicable; it passed in the runs above.

CI
--

``.ci/run`` on a clean clone at 6f1c8bb with an empty home folder: 16 passed,
0 failed, in 20:20.
