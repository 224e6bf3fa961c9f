Partition clock pin check
=========================

The specification requires that a lane partition which is disabled, or whose
core is in reset, never sees a rising edge at its ``core_clk`` pin, the output
of its lane gate in the top. Two surviving mutants of the top (105 and 109 in
the RTL freeze record) leave a disabled lane's gate open and change nothing at
any port of the chip, since the partition is clocked while held in its own
reset and ``lane_valid`` stays low. Only a probe at the partition pin sees
them.

The sign-off command cannot hold such a probe. Its design check fails a
testbench that binds into the design (``bench/inside``), and its mutants check
simulates a flattened netlist with no ``lane`` module. The check is therefore
one of our own tests, beside the gating test. It is bound into every
partition from ``tests/gating/clock_pin_check.sv`` and leaves the committed
testbench unchanged (SHA-256 ``e324bd55``).

Rules
-----

The check reads the partition's own pins and, by name, the testbench's core
clock, core reset, lane clocks and ``status_lane_enabled``, which is the
output of the lanes' enable registers. A rising edge at ``core_clk`` is an
error when:

- the core reset is low and was asserted before this time step,
- the lane has been disabled since the last core reset,
- 22 or more core_clk edges have passed since a take cleared the lane's enable.

Each partition learns its lane from its first ``lane_clk`` edge, because the
testbench starts the eight lane clocks at distinct phases. An edge before the
lane is known is an error, and the run fails unless the eight partitions found
eight different lanes. Nothing is judged before the core reset has first been
seen, because netlist runs start from X.

The 22-edge window follows from the specification's rule for a disable at
instant ``n``. The lane still writes its output for ``n - 1`` and the gate
must close before the edge that would write one for ``n``. Counted from the
take, that edge comes 2 edges to the history write, 4 more to the operand
register and LANE_OUTPUT_LATENCY (16) more to the output FIFO, so 22 in all.
The design's last gated edge after a disabling take comes at edge 13 in every
run that disables a lane in traffic (``segments`` and ``enables``), on the RTL
and on the netlists.

Each run prints a line per lane and a verdict, for example::

    PIN CHECK lane 1: 7127 core_clk edges, up to 13 after a disabling take
    PIN CHECK PASS: 8 partitions, lanes found 0 1 2 3 4 5 6 7, 0 errors

``tests/gating/check_pins.py`` reads the runs from the bench plusargs of the
design description and passes a run only if the simulator exited with 0, the
log holds exactly one ``BENCH PASS`` and one ``PIN CHECK PASS`` with all eight
lanes, no line starts with ``ERROR`` and no ``PIN CHECK`` line is left
unparsed.

Runs
----

Every run takes ``+period_ns=0.9042`` as sign-off does, and the case files of
``tests/cases``. All were run in the simulator, zero-delay, on 4 threads each
and two runs at a time. ``make pin-check`` runs the RTL from X.
``make pin-check-netlist`` runs the routed top (SHA-256 ``8735e55a``) with the
routed lane (``584038d5``) in every partition, on the cell models and netlist
copies of the gating run after its order check, with every register started
at 0. ``make pin-check-netlist-x`` runs the same netlists from X. The RTL
figures and the X-start netlist figures come from 069f514 with this change in
the working tree; the zero-start netlist column from the same code with the
start option added.

.. list-table::
   :header-rows: 1

   * - run
     - edges at the eight pins
     - RTL (s)
     - netlists from 0 (s)
     - netlists from X (s)
   * - workload
     - 98,040
     - pass, 2.5
     - pass, 69.5
     - pass, 24.6
   * - disabled
     - 9,768
     - pass, 0.6
     - pass, 43.7
     - pass, 17.6
   * - resets
     - 115,304
     - pass, 3.2
     - pass, 75.7
     - pass, 34.7
   * - delays
     - 36,264
     - pass, 1.2
     - pass, 178.4
     - pass, 24.9
   * - segments
     - 83,574
     - pass, 2.0
     - pass, 60.9
     - bench fails, pin check passes, 39.2
   * - enables
     - 41,024
     - pass, 1.4
     - pass, 163.6
     - pass, 38.4
   * - strobe
     - 9,704
     - pass, 0.5
     - pass, 30.2
     - pass, 18.9
   * - fifos
     - 85,976
     - pass, 2.2
     - pass, 66.7
     - pass, 22.7

The edge counts are the same on the RTL and on the netlists in every run.
``resets`` asserts the core reset three times while lanes run and ``delays``
once, and no edge reached a pin in any of these resets. The whole of
``make pin-check`` took 8 s, and ``make pin-check-netlist`` 5 min 46 s on a
loaded machine (the X-start runs took 1 min 54 s with less load).

From X, the netlist ``segments`` run fails in the testbench, not in the pin
check::

    ERROR 16258.725 ns lane 7: 660 expected outputs were never delivered (index 0 of 663)

Lane 7 is first enabled there at 6,346 ns, after its gate has stayed closed
since power-up, so its core registers hold X until then. The read side of its
output FIFO keeps running on ``lane_clk`` and is reset only on a ``lane_clk``
edge once the enable's partition reset reaches it, so the core domain's copy of
the read pointer (``read_gray_at_write``) is still X when the write side leaves
reset four gated edges after the enable. ``read_reset_seen`` then takes X in
the netlist, where the RTL's ``else if`` on an X condition keeps it at 0, and
``full`` and the write pointer follow. The run fails in the same way with the
RTL top and the netlist lane.

In silicon the copy holds some stale value ``W`` instead of X. If ``W`` is not
0, ``read_reset_seen`` stays low until the read side's reset arrives, as
designed. If ``W`` is 0, the flag rises at once, but the pointer's reset value
is 0 as well, so ``full`` is computed from the right value either way. The
netlist runs pass from every register at 0, and the top's last whole sign-off
passed ``segments`` at gate level from three random starts and from all ones.
We read the X-start failure as pessimism of the gate-level mux, but this is an
argument, not a proof, so ``make pin-check-netlist-x`` stays as a listed miss.
It is not a step of ``make signoff``; ``make pin-check-netlist``, from 0, is.

Bad inputs
----------

``make test-pin-check-bad`` applies each sed file of
``tests/cases/pin_check_bad`` to a copy of ``rtl/top_lane_control.sv`` in
``build/pincheck/bad``, checks that the copy differs, and runs ``enables``.
Each run must end in ``BENCH PASS`` and ``PIN CHECK FAIL``, with every error
line from the pin check of the lane concerned.

- ``enable_stuck.sed``: lane 7's enable reads as 1 in its gate's next state
  alone, as mutant 105 does. Lane 7 fails from its first gated edge after the
  reset, and again after it is disabled in traffic::

      ERROR 31.195 ns lane 7: core_clk rose on a lane disabled since the core reset
      ERROR 5950.088 ns lane 7: core_clk rose 22 edges after the lane's enable fell
      PIN CHECK FAIL: 8 partitions, lanes found 0 1 2 3 4 5 6 7, 6720 errors

- ``gate_flop_stuck.sed``: lane 0's gate register takes a D held at 1. The
  cell stores the inverse of D, so this is mutant 109, its stored input stuck
  at 0. The mutants check places that fault in the instance; the sed places
  it on the D of lane 0 alone, because ``top_async_flop`` is shared by every
  enable and gate register::

      ERROR 27.578 ns lane 0: core_clk rose on a lane disabled since the core reset
      PIN CHECK FAIL: 8 partitions, lanes found 0 1 2 3 4 5 6 7, 490 errors

- ``gate_open.sed``: lane 3's gate cell enabled at all times. Neither mutant
  opens the gate in the core reset, so this case shows the reset rule::

      ERROR 4.069 ns lane 3: core_clk rose during the core reset
      PIN CHECK FAIL: 8 partitions, lanes found 0 1 2 3 4 5 6 7, 1146 errors

The same target runs ``enables`` on the plain RTL, which passes, and then
shows that the judging script fails that log with its verdict deleted, cut
short after ``BENCH PASS``, with a lane line garbled, and with a nonzero exit
status. The whole target took 7 s.

Weaknesses and what was not run
-------------------------------

- The check judges the gate against the design's own enable register. A fault
  that delays the register itself, or clears it late, moves the window with
  it.
- The closing window is not tight. The design closes at edge 13 and the check
  fails only from edge 22, so a closing count up to 8 edges too long would
  pass.
- No mutant was simulated on the netlists. The mutated copies are RTL only.
- The netlist runs that pass start from 0, one concrete state. From X the
  ``segments`` run fails, as described above.
- A partition on no known lane clock, or two partitions on one, were never
  provoked, so those rules have not been seen to fail.
- No timing. The runs are zero-delay, so glitches at the gates are left to
  static timing.
- During development the check was also built in Verilator and passed the
  ``enables`` and ``resets`` runs on the RTL. The make targets run the
  simulator only.
- The check is not part of the sign-off command's runs, for the reasons
  above, so a sign-off pass says nothing about the partition pins.

Later
-----

The X-start failure was a reset-order fault of the output FIFO, not gate-level
pessimism. Release 1.1 fixes it, and every X-start run passes on its netlists
(``runs/eco-1.1.rst``, ``runs/release-1.1.rst``).
