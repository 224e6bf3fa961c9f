Release 3.1
===========

Release 3.1 is commit ef1c8ea: release 3.0 with spare-cell islands in both
levels for metal-only fixes (``runs/spares-3.1.rst``), a third flop on the
ingest overflow toggle after the synchronizer failure-rate study
(``runs/mtbf-1.rst``), and the run ``restart`` that disables lane 0 in traffic
(``runs/mutants-3.1.rst``). We made a fresh clone of it in the project folder,
linked ``build`` to an empty folder, and ran::

    make signoff SIGNOFF_FLAGS=--release

This builds the lane from its RTL to GDS, views and hand-off set, the top
against the 3.1 lane's placed abstract and routed views to its GDS, views and
hand-off set, runs the whole sign-off of the lane and then of the top with the
release bars, and then our own scripts, the spare report and the failure-rate
table among them. It took 104 minutes on 8 threads, from 12:15 to 13:59, on
a shared machine; a rehearsal of CI and the rebuild of the 3.0 lane (below)
ran beside it for part of that time.

Summary
-------

From ``build/make-signoff-3.1/summary.txt``::

    PASS  gds-lane                221 s
    PASS  handoff-lane             43 s
    PASS  gds-convolver           408 s
    PASS  handoff-convolver        93 s
    PASS  signoff-lane            943 s
    PASS  signoff-convolver      1982 s
    PASS  equivalence              29 s
    PASS  scan                    110 s
    PASS  xcheck                    1 s
    PASS  gating                    1 s
    PASS  gating-netlist           48 s
    PASS  test-gating-netlist-bad     11 s
    PASS  xcheck-netlist           14 s
    PASS  test-xcheck-netlist-bad     14 s
    PASS  pin-check-netlist       181 s
    PASS  pin-check-netlist-x     194 s
    PASS  slvt                     12 s
    PASS  clock-reports            11 s
    PASS  lane-gate-report         19 s
    PASS  flat-timing             131 s
    PASS  handoff-check            78 s
    PASS  test-handoff-check-bad     28 s
    PASS  lane-pins                 6 s
    PASS  test-lane-pins-bad        5 s
    PASS  formal-units            318 s
    PASS  formal-fifo             142 s
    PASS  spares-lane               8 s
    PASS  spares-convolver         17 s
    PASS  test-spares-bad           5 s
    PASS  test-crossing-holds-bad      5 s
    PASS  mtbf                   1159 s
    PASS  test-mtbf-bad             3 s
    PASS  test-mtbf-paths-bad       8 s

    SIGNOFF PASS lane-3.1: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS convolver-3.1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNED OFF: all 33 steps passed

Both whole runs report ``release: true`` and no check left unrun. The clone sat
in the project's folder, so ``lock`` compared the limits and the locked
testbench and passed in both runs. Both ``record`` checks pass 16 of 16 against
``runs/signoff.csv``, whose 3.1 rows were written by the whole runs of the
same commit's layouts in the project's own build (``--record``). The release
build's routed DEFs are byte-identical to those (lane ``fa58fe7a``, top
``7c98a480``). The goals pass: the grade's periods (0.822, 2.9593 and 7.3982
ns), lane power 12.20 mW against 14.18 mW, top power 184.6 mW
against 199.5 mW, and both outlines.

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
     - +52.9 / +146.5 ps
     - +68.4 / +228.4 ps
     - 0 or more
   * - setup slack (recovery included), shift SS / FF
     - +785.3 / +803.6 ps
     - +537.9 / +639.8 ps
     - 0 or more
   * - hold slack (removal included), func SS / FF
     - +28.5 / +10.3 ps
     - +44.6 / +17.9 ps
     - 0 or more
   * - hold slack (removal included), shift SS / FF
     - +28.5 / +10.3 ps
     - +44.6 / +17.9 ps
     - 0 or more
   * - clock arrival, CORE_CLK, SS
     - 163.6 ps
     - 352.6 ps
     -
   * - clock skew / port skew
     - 31.0 / 19.2 ps
     - 20.5 / 9.9 ps
     -
   * - static IR drop, worst rail
     - 0.343% (2.40 mV, VSS)
     - 1.760% (12.32 mV, VSS)
     - 0.7% / 1.8%
   * - power at TT, workload, core clock at 0.822 ns
     - 12.20 mW
     - 184.6 mW
     - goals 14.18 / 199.5 mW
   * - outline (goal ``die_area_um2``)
     - 6,491 um2
     - 90,723 um2
     - 6,600 / 92,000 um2
   * - placed cells (spares among them)
     - 24,140 (840)
     - 26,636 (1,600) and 20 SRAMs
     - top 28,000
   * - DRC, judged rules
     - 0 (sign-off's window sample)
     - 0 (sign-off's window sample)
     - 0
   * - coverage, mutants (all / control)
     - 100%, 29 of 30 / 20 of 20
     - 100%, 28 of 30 / 18 of 20
     - 90%, 26 / 14

Our own steps of the same run: flat timing setup +58.9 ps and hold +10.3 ps
at worst (SS and FF, both modes), skew across the boundary 16.7 ps and inside
a partition 21.8 ps at most, both in shift at FF (in func 12.1 and 17.0 ps, at
SS); trunk 212.4 ps to the partition pins, spread
1.4 ps, 391.0 ps to any flop; the 13 gate enables at +258.5 ps setup and
+122.5 ps hold at worst, the lane's 60 at +207.4 and +77.7 ps (the 80 and 42
spare clock gates left out and counted); SLVT lane 11.4%, top 18.0%, chip
12.2%; scan shift through all 43 chains (51,320 flops); the partition pin
check over all ten bench runs on the routed netlists from 0 and from X; the
hand-off set read back within 0.49 ps; equivalence of the routed lane with
its RTL; the spare reports (lane 840 cells in 42 full islands, farthest
register 12.66 um from one, limit 14 um; top 1,600 in 80, 19.87 of 20 um;
every spare input on a tie net, no spare output loaded); and the failure-rate
table, which characterized the first-stage cells again with ngspice and gave
all 30 synchronizers (128 bits a block) within their shares, the chip failing
once in 4.62 x 10^10 years against the limit of once in 10,000.

Release 3.0 from its commit
---------------------------

Release 3.0 is built from 5dac717. From a fresh clone of it in the project
folder with an empty build folder, ``make gds-lane`` (8 threads) rebuilt the
3.0 lane from its RTL through its GDS in 4 min 2 s, beside the release run:
the routed DEF is byte-identical to that of the 3.0 release run
(``8d9758db``). An earlier rebuild of the same kind, while the 3.0 build was
still at hand, also compared the GDS with the 3.0 build's by KLayout's layout
comparison and found them equal in content; that build is gone, so this one's
GDS was not compared.

Not run
-------

- No workload at every grade clock: the locked testbench keeps IN_CLK and the
  lane clocks at the specification's rates.
- DRC ran on sign-off's sample of windows, not the whole of either die.
- No fix was made on the spares, so the metal-only procedure of the plan has
  not been run.
- The top of release 3.0 was not rebuilt from its commit; its lane was.
