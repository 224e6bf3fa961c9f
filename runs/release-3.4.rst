Release 3.4
===========

Release 3.4 is commit abdead5: the lane of release 3.1, unchanged, and a top
laid out again from RTL whose resets act with the receiving clock stopped.
We made a fresh clone of abdead5 in the project folder, linked ``build`` to
an empty folder, and ran::

    make signoff SIGNOFF_FLAGS=--release

It took 68 minutes on 8 threads, from 00:48 to 01:56, on a shared machine;
a rehearsal of CI on a clean clone of abdead5 with an empty HOME, held to six
processors, ran beside it and passed 31 of 31 checks in 11 min 24 s.

Summary
-------

From ``build/make-signoff-3.4/summary.txt``::

    PASS  gds-lane                162 s
    PASS  handoff-lane             29 s
    PASS  gds-convolver           230 s
    PASS  handoff-convolver        47 s
    PASS  signoff-lane            585 s
    PASS  signoff-convolver      1114 s
    PASS  equivalence              19 s
    PASS  scan                     60 s
    PASS  xcheck                    1 s
    PASS  gating                    0 s
    PASS  gating-netlist           20 s
    PASS  test-gating-netlist-bad      4 s
    PASS  xcheck-netlist            4 s
    PASS  test-xcheck-netlist-bad      4 s
    PASS  pin-check-netlist        93 s
    PASS  pin-check-netlist-x     126 s
    PASS  slvt                      6 s
    PASS  clock-reports             5 s
    PASS  lane-gate-report         12 s
    PASS  flat-timing              85 s
    PASS  handoff-check            43 s
    PASS  test-handoff-check-bad     11 s
    PASS  lane-pins                 2 s
    PASS  test-lane-pins-bad        2 s
    PASS  convolver-pins            5 s
    PASS  test-convolver-pins-bad      5 s
    PASS  formal-units            194 s
    PASS  formal-fifo              75 s
    PASS  spares-lane               5 s
    PASS  spares-convolver          6 s
    PASS  test-spares-bad           2 s
    PASS  test-crossing-holds-bad      3 s
    PASS  clear-faults              0 s
    PASS  test-clear-faults-bad      2 s
    PASS  test-status-trace-bad      0 s
    PASS  mtbf                    864 s
    PASS  test-mtbf-bad             2 s
    PASS  test-mtbf-paths-bad       5 s

    SIGNOFF PASS lane-3.4: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS convolver-3.4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNED OFF: all 38 steps passed

Both whole runs report ``release: true`` and no check left unrun. ``lock``
passed in both (the limits and the eight locked runs unchanged), and both
``record`` checks pass 17 of 17 against ``runs/signoff.csv``, whose 3.4 rows
were written by ``--record`` runs on the development build described below.
The goals pass: the grade's periods, lane power 12.97 mW against 14.18 mW,
top power 192.5 mW against 199.5 mW, ``bench_lane_msps_grade`` 135.168 Msps,
and both outlines.

What changed
------------

The RTL of release 3.3 mishandled resets taken with a clock stopped (design
review rows V1 to V9):

- A core reset left each lane port open until the next core edge, and for the
  whole reset with CORE_CLK stopped. The lanes' output enables are now cleared
  at once by ``core_rst_n``, like their enable and gate registers.
- The two plain flops behind the core reset's synchronizer had no reset, so
  with CORE_CLK stopped they kept their released value and the core ran its
  first two edges after a restart on its old or power-up state. They are now
  DFFASRHQNx1 cleared by the pin, since the core reset clears every core
  register. Sticky bits and ``status_ready`` therefore clear from the first
  edge after ``core_rst_n`` falls (the third in 3.3), which the interface now
  gives. The IN_CLK reset's copy in the core keeps plain flops, because state
  in the core outlives it.
- An IN_CLK reset with CORE_CLK stopped let the core parse two old beats after
  the restart and could leave the probe side waiting for a read pointer of 0
  that it never saw, after which it counted the FIFO full for ever. Every
  probe-side reset now sets a stale flag, which the core reads without a
  synchronizer to shut its FIFO reads and parser off, and which falls only
  after the core has answered with its read side held at 0. The core's copy
  of the flag crosses in three flops (with two the failure-rate table gave it
  one failure in 42 years, ``make mtbf`` on the layout of 74ee706's RTL).
- The history latency checks judged edges whose ``$past`` reached back before
  a reset took effect; they now judge only edges whose whole history is out of
  reset.

The first release run of this work (61715f4) passed both whole sign-offs with
the release bars and 37 of 38 steps: ``pin-check-netlist-x`` failed
``restart`` from X. With CORE_CLK idle through the power-up reset and IN_CLK
running, the core's answer to the stale flag and its read pointer had never
been clocked, and the probe side took them as they came, so the stale flag,
the live flag and the write pointer went X on the routed netlist (the RTL,
whose ``if`` takes the else branch on X, passed). In silicon these registers
hold a random value there, and the probe side could take a random read
pointer of 0 for a reset one. The answer is now cleared at once by the core
reset pin and held low through the core reset (c8f3547), and the write side
trusts its copy of the read pointer only once the answer has arrived
(9427479). ``make pin-check-netlist-x`` then passed all 12 runs on the
development layout, and this release run.

The top's clock tree stage now hangs the core reset's other registers on one
buffer for each side of the die (f66c131): with the eight output enables
added, one buffer left their reset pins at 346 ps against the 320 ps slew
limit on a development layout.

The layouts
-----------

- The lane's routed DEF is byte-identical to that of releases 3.1 to 3.3
  (``fa58fe7a``, ``sha256sum``).
- The top's routed DEF (``08bde28e``) is byte-identical to the development
  layout that the ``--record`` runs of lane-3.4 and convolver-3.4 judged
  (commit 9427479's RTL and scripts, with the constraints' comments of
  cce91c2), so every ``record`` figure of this run equals those rows of
  ``runs/signoff.csv``.
- The top keeps 3.3's outline, pins, floorplan, grid and trunk. It has
  27,499 placed cells (26,364 in 3.3), 1,700 of them spares in 85 islands
  (1,600 in 80), and the farthest register lies 18.82 um from a full island
  (18.63 um).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (this run)
     - 3.4
     - 3.3
     - limit or goal
   * - top setup, func SS / hold, FF
     - +42.9 / +12.3 ps
     - +59.5 / +15.5 ps
     - 0 or more
   * - lane setup / hold
     - +52.9 / +10.3 ps
     - same
     - 0 or more
   * - flat setup, func SS / hold, FF
     - +42.9 / +10.3 ps
     - +64.7 / +10.3 ps
     - 0 or more
   * - top power, workload at the grade
     - 192.5 mW
     - 192.2 mW
     - goal 199.5 mW
   * - lane power
     - 12.97 mW
     - 12.97 mW
     - goal 14.18 mW
   * - top static drop, VDD / VSS
     - 0.70% / 1.12%
     - 0.65% / 1.26%
     - 1.8%
   * - lane static drop, VDD / VSS
     - 0.34% / 0.35%
     - same
     - 0.7%
   * - insertion to any flop / inside a partition (flat, SS)
     - 392.4 / 180.6 ps
     - 389.4 / 180.6 ps
     - 595 / 350 ps
   * - trunk, latest partition pin / spread (SS)
     - 212.6 / 1.1 ps
     - 210.8 / 2.0 ps
     - 245 / 30 ps
   * - regional gate enables, worst setup / hold
     - +235.9 / +121.7 ps
     - +248.0 / +124.9 ps
     - 0 or more
   * - SLVT share, top / chip
     - 21.3% / 12.6%
     - 17.6% / 12.1%
     - 28%
   * - synchronizer bits a block / chip failure rate
     - 130 / once in 3.6 x 10^10 years
     - 128 / 1.5 x 10^10 years
     - once in 10,000 years
   * - top mutants, all / control draw
     - 28 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
     - 85% / 70%

The top's worst setup path is again the port path from ``frame_strobe`` into
the slot counter (sign-off and flat timing), 17 ps shorter of slack than in
3.3 on the new placement. The worst drop is VSS at (168.0, 119.3 um), a leaf
clock buffer of the register tree, beside 3.3's worst point at (168.9,
119.3 um).


The testbench
-------------

The bench record is ``runs/bench-3.4.rst``. The bench can stop and restart
CORE_CLK, a core reset clears the sticky bits and ``status_ready`` from its
first edge, and the lane overflow windows close C + 20 edges after a take.
Four cases at the end of ``restart`` were each seen failing on the RTL of
3.3 and pass on 3.4: the lane ports at a core reset with CORE_CLK stopped
(174 errors on 3.3), a core reset with CORE_CLK stopped and released before
the restart (the earlier enable shown again, then a history assertion), an
IN_CLK reset with CORE_CLK stopped at 13 restart phases (six of them lock 3.3's
probe port up), and power-up with CORE_CLK idle (every disabled lane's
partition clock rose at the first core edges on 3.3, ``make pin-check``).
The eight locked runs keep their data, and ``signoff lock`` passes.

Open
----

- The core reads the stale flag without a synchronizer. If CORE_CLK restarts
  within three core edges before the flag rises, the flag can change under a
  running parser (row V7). No run places a restart there.
- On the RTL of 3.3, the IN_CLK reset case fails in scratch runs only, since
  ``restart`` stops at an assertion before it. The bench and the pin checks
  start from one power-up state each.
- The lane's reset chains keep plain flops (row V6), reasoned and not
  simulated with ``lane_clk`` stopped through a ``lane_rst_n``.
- Mutant 101 of the top's control draw is counted with the equivalent ones by
  an argument from the RTL, not by a simulation (``runs/bench-3.4.rst``).
- Everything listed as open for 3.3 that this release does not name stays
  open (README).
