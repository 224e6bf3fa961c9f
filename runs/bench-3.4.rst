Bench for resets with CORE_CLK stopped
======================================

The top's RTL now clears the sticky status bits and ``status_ready`` on the
first core edge after ``core_rst_n`` falls, closes every lane port at once, and
takes resets while the receiving clock is stopped (Resets and Status timing in
``doc/interface.rst``). ``status_lane_overflow[k]`` rises on the (C + 20)th
edge after the take, the 24th at four clusters. We brought the bench to these
rules and added four cases to the ``resets`` run, so the bench keeps its twelve
runs.

Bench changes
-------------

- The bench can stop CORE_CLK and start it again by events. A stop takes
  effect on a falling edge, at once or behind the edge that follows slot 0,
  and a start gives a rising edge half a period later. Resets that change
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

All four are in ``resets`` (generator functions ``stopped_core_resets``,
``released_core_resets`` and ``stopped_in_resets``, and ``power_up`` with
``clock_idle``).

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
       later, for 11, 19 and 30 cycles (35.8, 61.8, 97.7 ns). Ten cycles after
       the release, six instants at the usual rate, then CORE_CLK starts.
       A lane (1, 4, 6) is enabled 0, 30 and 100 instants later.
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
     - Power-up with ``core_rst_n`` and ``in_rst_n`` released 6 cycles before
       CORE_CLK starts. The run then goes on as before.
     - No assertion, lane ports quiet, sticky bits clear from the first edge,
       every later check of the run.

The model does not see the traffic around B's stop, since which of those
beats are lost depends on timing. After each restart behind kept beats, the
sender idles for 24 cycles to keep its average rate. Without that pause the
backlog never drains at one instant a period, and the segment packets that
follow overflowed the ingest FIFO on the new RTL too.

Results
-------

Commands, from the worktree root (new RTL at commit 955524a) and from a
scratch worktree of bd5fa6a with ``tb/``, ``tests/gen_cases.py`` and the
``resets`` case files of 955524a copied in (old RTL)::

    signoff run signoff/convolver-3.3.toml --only design,bench -j 6 --out build/signoff/new-final
    signoff run signoff/convolver-3.3.toml --only design,bench -j 6 --out build/signoff/old-final

To see each case fail alone, a scratch script built four short runs
(``case_a`` to ``case_d``) from the same generator functions, each behind a
plain power-up, and ran them with the bench binary of each sign-off build
(``+test=case_x +cases=... +period_ns=0.9042``). For D it also ran the binary
with ``+verilator+rand+reset+2 +verilator+seed+S`` for S = 1 to 8, so that
every register starts from a random value.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - run
     - old RTL (bd5fa6a)
     - new RTL (983c51c)
   * - case_a
     - FAIL, 174 errors: ``lane 0: lane_valid 1, lane_data f610f405 10 ps
       after the core reset fell`` (every lane), ``status_ready 1, expected 0
       (1 edges after the reset fell)``
     - PASS
   * - case_b
     - PASS (see below)
     - PASS
   * - case_c
     - FAIL: lane ports as in A, ``status: lane enables ff, expected 00``,
       then ``top_history.sv:231: Assertion failed in
       ...latency_checks[1].reads[0].read_edge``
     - PASS
   * - case_d, zero start
     - PASS
     - PASS
   * - case_d, seeds 1 to 8
     - FAIL for seeds 6, 7 and 8: ``lane_gain_ring.sv:175: Assertion failed
       in ...lanes[5].partition.cluster[0].ring.turn_one_hot`` at 47 ns (lanes
       6 and 0 for seeds 7 and 8)
     - PASS for all eight
   * - resets (sign-off)
     - FAIL: lane ports and ``status_ready`` at every core reset, then
       ``top_history.sv:236: Assertion failed in
       ...latency_checks[0].inputs[7].launch_edge`` at C
     - PASS
   * - delays, clear_mask (sign-off)
     - FAIL: ``lane 6: lane_valid 1 ... 10 ps after the core reset fell``,
       ``status_ready 1, expected 0 (1 edges after the reset fell)``
     - PASS

On the new RTL all twelve runs pass (``PASS bench 24 of 24 items passed``).
Before the bench change, the same RTL failed ``resets``, ``delays`` and
``clear_mask``, each only on ``status_ready`` and the sticky bits at the first
and second edges of a core reset.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run (new RTL, 955524a)
     - compared outputs
     - status comparisons
     - ``status_ready`` compared
     - wall time (s)
   * - workload
     - 10640
     - 13118
     - 13116
     - 0.91
   * - disabled
     - 1028
     - 5235
     - 5233
     - 0.24
   * - resets
     - 15941 (11755)
     - 35290 (18496)
     - 35267 (18481)
     - 2.08
   * - delays
     - 3920
     - 13018
     - 13015
     - 0.63
   * - segments
     - 4843
     - 17996
     - 17978
     - 0.99
   * - enables
     - 2785
     - 8939
     - 8937
     - 0.50
   * - strobe
     - 640
     - 5210
     - 5200
     - 0.24
   * - fifos
     - 5998
     - 11610
     - 11608
     - 0.76
   * - full
     - 608
     - 3870
     - 3868
     - 0.20
   * - restart
     - 3009
     - 12802
     - 12800
     - 0.66
   * - clear_mask
     - 7102
     - 33606
     - 33495
     - 1.55
   * - workload at the grade
     - 10640
     - 13119
     - 13117
     - 0.91

Figures in brackets are those of the bench before this change. The twelve
runs take 9.7 s of simulation together, and sign-off's bench step 18 s.

Not shown or not run
--------------------

- Case B passes on the old RTL. We varied the instants sent after the stop
  (0 to 4), an idle gap before the IN_CLK reset (0 and 3 cycles) and the
  wait before the restart (0, 4 and 30 cycles), 24 variants, and the old
  RTL passed every one. We have not found the stimulus under which old
  beats are parsed after the restart, so this case is not seen to fail. An
  extra old instant parsed in front of the six new ones would also not show
  in the lane outputs, since the delays read only from the first new instant
  on.
- Sign-off does not let the bench reach inside the design, so the bench
  cannot watch ``lanes[k].partition.core_clk``. The partition clock check
  (``make pin-check``) binds into every ``lane`` and now arms for D, but we
  did not run it on either RTL, and it does not start from random values.
- Netlist runs (sign-off's gatesim), coverage and mutants were not run.
