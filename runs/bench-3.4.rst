Bench for resets with CORE_CLK stopped
======================================

The top's RTL now clears the sticky status bits and ``status_ready`` on the
first core edge after ``core_rst_n`` falls, closes every lane port at once, and
takes resets while the receiving clock is stopped (Resets and Status timing in
``doc/interface.rst``). ``status_lane_overflow[k]`` rises on the (C + 20)th
edge after the take, the 24th at four clusters. We brought the bench to these
rules and added four cases to the end of the ``restart`` run, so the bench
keeps its twelve runs and the data of the locked runs is unchanged.

Bench changes
-------------

- The bench can stop CORE_CLK and start it again by events. A stop takes
  effect on a falling edge, at once or behind the edge that follows slot 0,
  and a start gives a rising edge half a period later. A start may first
  wait a number of 25 ps steps, so that a run can place the restart at any
  phase of ``in_clk``. Resets that change
  while CORE_CLK is stopped change at once, on a falling ``in_clk`` edge.
  A further event moves the next core reset's fall 10 ps steps behind the
  falling core edge.
- Sticky bits must be clear from the first edge after a core reset falls,
  also when CORE_CLK is stopped at the fall or the reset is released before
  CORE_CLK starts again. ``status_ready`` must be low from the first edge after
  a core reset falls, or the third after an IN_CLK reset falls, and high from
  the fifth after the later release. Edges count as they come, so a stop moves
  every count behind the restart.
- Every lane port must be low 10 ps after ``core_rst_n`` falls and on every
  falling ``lane_clk`` edge through the core reset. After the fourth
  ``lane_clk`` edge of the power-up reset, ``lane_valid`` must be low.
- Lane overflow windows close C + 20 edges after a take they see.
- For an IN_CLK reset with CORE_CLK stopped, the parse-ordered bits may
  show the reset's entry from the first edge after the restart, and must do
  so if ``in_clk`` had three edges before it.
- The partition clock check (``tests/gating/clock_pin_check.sv``) also arms
  when a core reset is released before CORE_CLK runs. Before, it armed only
  on a core edge inside the reset.

The cases
---------

All four are at the end of ``restart`` (generator functions
``stopped_core_resets``, ``released_core_resets`` and ``stopped_in_resets``,
and ``power_up`` with ``clock_idle``). ``resets`` is again as released, and
the generator writes its files byte for byte as locked.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - case
     - stimulus
     - checks
   * - A
     - Every lane delivering in traffic. ``core_rst_n`` falls 100, 200 and 300
       ps after a falling core edge, where CORE_CLK stops for 31 IN_CLK
       cycles (100.9 ns). The reset is released 9 cycles after the restart.
     - Lane ports low 10 ps after the fall and through the reset, sticky bits
       and ``status_ready`` from the first edge, lanes disabled, later
       enables and outputs compared.
   * - B
     - Every lane disabled, steady traffic. CORE_CLK stops on the falling edge
       behind the edge that follows slot 0. ``in_rst_n`` falls two instants
       later, for 11, 19 and 30 cycles in turn (35.8, 61.8, 97.7 ns). Ten
       cycles after the release, six instants at the usual rate, then
       CORE_CLK starts 0 to 3.0 ns after a falling ``in_clk`` edge, in 250 ps
       steps over 13 resets. A lane is enabled 0, 30 or 100 instants later.
     - The enable shows on ``status_lane_enabled``. Cluster delays of 15 + L,
       13 + L, 11 + L and 9 + L (L the instants before the enable) make the
       lane's first outputs read the six instants, so they must be written
       to the history once and in order. The ingest overflow bit must stay
       low, parse-ordered bits unchanged, ``status_ready`` as above.
   * - C
     - Every lane running. ``core_rst_n`` falls 50, 150 and 350 ps after a
       falling core edge with CORE_CLK stopped there, and is low for 22, 40
       and 60 cycles (71.6, 130.2, 195.3 ns). Once the probe port opens, six
       instants (12 beats), then CORE_CLK starts.
     - Sticky bits clear and every enable 0 from the first edge, no earlier
       enable shown again, ingest overflow low. Delays of 40 to 43 sent after
       the six instants make all lanes read them back, with zeros before.
   * - D
     - ``restart`` powers up with ``core_rst_n`` and ``in_rst_n`` released 6
       cycles before CORE_CLK starts. The run then goes on as before.
     - No assertion, lane ports quiet, sticky bits clear from the first edge,
       every later check of the run, and the partition clock pin check.

The model does not see the traffic around B's stop, since which of those
beats are lost depends on timing. After each restart behind kept beats, the
sender idles for 24 cycles, so that the backlog drains at one instant a
period before more beats arrive. Without that pause the segment packets that
follow overflowed the ingest FIFO on the new RTL too.

Case B and the phase of the restart
-----------------------------------

On the old RTL, case B locks up the probe port only for some phases of
``in_clk`` against the restarted CORE_CLK. The first bench placed the restart
at one phase only, and B passed there. We swept the start delay in scratch
runs, one IN_CLK reset each behind a plain power-up, with a lane enabled 30
instants after the restart: 27 delays from 0 to 3.25 ns in 125 ps steps, each
with resets of 11, 19 and 30 cycles (81 runs). On the old RTL the runs with a
delay of 1.75 to 3.125 ns fail, the same twelve delays for each reset length,
and the others pass. All 81 pass on the new RTL. A failing run shows::

    1447.095 ns cycle 444 CORE_CLK starts, resets core 1 IN_CLK 1
    ERROR 1544.749 ns cycle 474 status: word bit 3 rose outside its windows
    ERROR 2288.265 ns cycle 703 status bits [4:0] 01000, expected 00000 under mask 11111
    ERROR status 00000008, expected 00000000 under mask ffffffff (bits 00000008 differ)
    ERROR 2581.215 ns cycle 793 status: lane enables never showed 02 of row 547 (entry 1)

so the ingest overflow rises about 30 cycles after the restart and the enable
sent later never shows. The 13 resets of ``restart`` use delays of 0 to 3.0 ns
in 250 ps steps, six of which (1.75 to 3.0 ns) lie in the failing range.

Results
-------

Commands, from the worktree root (new RTL) and from a scratch worktree of
bd5fa6a with ``tb/``, ``tests/gen_cases.py``, ``tests/gating/`` and the
``resets`` and ``restart`` case files of 96c7fd2 copied in (old RTL)::

    signoff run signoff/convolver-3.3.toml --only design,bench -j 6 --out build/signoff/tb2-new1
    signoff run signoff/convolver-3.3.toml --only design,bench -j 6 --out build/signoff/tb2-old1
    make pin-check
    make test-status-trace-bad
    make bench-convolver
    signoff lock

On the old RTL, ``restart`` stops at an assertion in C's first reset, before B. To see
each case fail alone, a scratch script built four short runs (``case_a`` to
``case_d``) from the same generator functions, each behind a plain power-up,
and ran them with the bench binary of each sign-off build (``+test=case_x
+cases=... +period_ns=0.9042``).

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - run
     - old RTL (bd5fa6a)
     - new RTL (96c7fd2)
   * - case_a
     - FAIL, 174 errors: ``lane 0: lane_valid 1, lane_data f610f405 10 ps
       after the core reset fell`` (every lane), ``status_ready 1, expected 0
       (1 edges after the reset fell)``
     - PASS
   * - case_b
     - FAIL, 9 errors, from the eighth reset (restart 1.75 ns after the
       ``in_clk`` edge): ``status: word bit 3 rose outside its windows``,
       ``status bits [4:0] 01000, expected 00000`` behind each later reset,
       ``status: lane enables never showed 40 of row 4474``
     - PASS
   * - case_c
     - FAIL, 60 errors: lane ports as in A, ``status: lane enables ff,
       expected 00``, then ``top_history.sv:231: Assertion failed in
       ...latency_checks[1].reads[0].read_edge``
     - PASS
   * - case_d
     - PASS from the simulator's zero start (see the pin check below)
     - PASS
   * - restart (sign-off)
     - FAIL: ``lane 3: lane_valid 1, lane_data 0651fa67 10 ps after the core
       reset fell`` (lanes 0 to 3), then ``top_history.sv:236: Assertion
       failed in ...latency_checks[0].inputs[7].launch_edge``
     - PASS
   * - resets, delays, clear_mask (sign-off)
     - FAIL: ``lane 7: lane_valid 1 ... 10 ps after the core reset fell``,
       ``status_ready 1, expected 0 (1 edges after the reset fell)``
     - PASS

The partition clock pin check (``make pin-check``) runs every bench run in
the four-state simulator, from X. On the new RTL all 12 runs pass (``PIN
CHECK PASS: 12 runs``, 7.7 s). On the old RTL every run's bench fails on
``status_ready x, expected 0 (1 edges after the reset fell)`` at the first
edges, and the pin check itself fails only in ``restart``, at D's power-up::

    ERROR 46.926 ns lane 0: core_clk rose on a lane disabled since the core reset
    ERROR 47.831 ns lane 0: core_clk rose on a lane disabled since the core reset
    PIN CHECK FAIL: 8 partitions, lanes found 0 1 2 3 4 5 6 7, 16 errors

Every disabled lane's partition clock rises at the first two core edges
after CORE_CLK starts. We also ran ``restart`` alone with ``-initreg
random:S`` for S = 1 to 8. The logs were the same for every seed on both
RTLs (old 16 errors, new pass), so that option did not vary the RTL's
registers and the pin check covers only the X start.

``make bench-convolver`` passes lock, design, bench, coverage and mutants
(5 min 46 s, ``rtl_simulation_s`` 13.6 s):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - coverage
     - 654 of 654 lines, 233 of 233 branches
   * - top mutants, all draw
     - 28 of 30 caught (93.3%, bar 85%), 1 proved equivalent
   * - top mutants, control draw
     - 18 of 20 caught (90%, bar 70%), 1 proved equivalent

The survivors of the all draw are 4 and 21, the equivalent mutants of 3.2.
The control draw leaves 101 (``core_reset_n & lane_enable[k]`` stuck at 1 in
lane 4's ``ctrl_enable`` flop) and 108 (``lane_enable[7]`` stuck at 1 in the
gate enable, 3.2's 105, seen only by the pin check). 101 keeps a lane's
output enable high through the closing edges after a disable, until the
partition reset falls, and changes nothing at a start or a reset. The LANE_CLK
side then sees the disable up to about C + 8 core cycles later, so it may
deliver one or two more outputs of instants before the disable. Lane enable
in the interface leaves exactly those outputs free ("the last few before
``n`` may be missing"), so no test written from the interface can see 101,
and we count it with the equivalent ones. This was worked out from the RTL
after the run, not shown by a simulation. ``make test-status-trace-bad`` fails the strobe run on its bad trace as
expected.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run (new RTL, 96c7fd2)
     - compared outputs
     - status comparisons
     - ``status_ready`` compared
     - simulator CPU (s)
   * - workload
     - 10640
     - 13118
     - 13116
     - 1.01
   * - disabled
     - 1028
     - 5235
     - 5233
     - 0.35
   * - resets
     - 11755
     - 18498
     - 18486
     - 1.49
   * - delays
     - 3920
     - 13018
     - 13015
     - 0.71
   * - segments
     - 4843
     - 17996
     - 17978
     - 1.55
   * - enables
     - 2785
     - 8939
     - 8937
     - 0.54
   * - strobe
     - 640
     - 5210
     - 5200
     - 0.34
   * - fifos
     - 5998
     - 11610
     - 11608
     - 0.98
   * - full
     - 608
     - 3870
     - 3868
     - 0.22
   * - restart
     - 7745 (3009)
     - 46808 (12802)
     - 46785 (12800)
     - 2.91
   * - clear_mask
     - 7102
     - 33606
     - 33495
     - 2.50
   * - workload at the grade
     - 10640
     - 13119
     - 13117
     - 1.00

Figures in brackets are those of ``restart`` before the cases were added.
Sign-off's bench step took 33 s in ``make bench-convolver``.

Not shown or not run
--------------------

- Mutant 101 of the control draw survives. The argument above that it is
  invisible under the interface was reasoned, not simulated.
- The pin check and the bench start from one power-up state each (X in the
  four-state simulator, zero in sign-off's). The random starts of the scratch runs
  behind this record's first version (52a609e), in which D failed for 3 of 8
  seeds on the old RTL, were not repeated with the cases in ``restart``.
- On the old RTL, B is seen to fail in scratch runs only, since ``restart``
  stops at an assertion before B.
- Netlist runs (sign-off's gatesim) were not run.
