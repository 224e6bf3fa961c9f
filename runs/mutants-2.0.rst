Mutant survivors of release 2.0
===============================

The sign-off of release 2.0 (e208c03) met the mutant bars at both levels, 28
of 30 in the all draw of each, and left four survivors of that draw without an
analysis: lane 7 and 29, top 3 and 21. We took each one from the release
build's mutants folder (``mutants.csv``, the mutated netlist and the
survivor's ``runs/NUMBER.log.cmd``), found the changed net in the netlist, and
ran the release's mutant benches with and without it. One survivor is a test
gap, which a new run ``full`` now catches. Two are equivalent, and one changes
only what the specification leaves to timing. Survivors 104 and 110 of the
top's control draw are the open-gate mutants of the RTL freeze record, which
the partition clock pin check catches, and are not repeated here.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 7 20 11 50 12

   * - survivor
     - change
     - verdict
     - argument
     - caught by
   * - lane 7
     - the first stage of ``output_side.lane_reset_core_sync`` clocked on
       the falling edge of ``core_clk`` (``reset_sync.sv``, line 18)
     - none can catch it within the specification
     - The assertion of ``lane_rst_n`` is unchanged. A release that falls in
       the first half of a core cycle reaches the write side one edge early,
       one in the second half at the usual edge. The only effect at the ports
       is that the output written on that edge is kept, where the plain RTL
       drops it, so the lane resumes one instant earlier. The specification
       leaves the instant at which a lane resumes after a lane reset to
       timing, and the bench resynchronizes there. For a pin held low 1 ns
       the write side is still reset for at least two edges, the minimum that
       the output FIFO's reset order rests on. What the mutant breaks is the
       first stage's settling time (half a period, 452 ps), a matter for the
       synchronizer's structure and not for a bench. Lane mutant 6 of the RTL
       freeze record is of the same kind.
     - none
   * - lane 29
     - ``write_reset_n && write_valid`` inverted in the overflow flag's
       condition, so the flag rises while the FIFO is full and no output is
       written (``lane_output.sv``, line 165)
     - test gap
     - The only run that fills an output FIFO is ``fifos``, where every lane
       drops outputs. A full FIFO there sees cycles with and without a write,
       so the sticky ``status_lane_overflow`` bits end the same. The mutant
       only sets them earlier (lane 0 at 1339.120 ns instead of 1346.354 ns).
       No run filled a FIFO without dropping an output.
     - ``full``
   * - top 3
     - bit 1 of lane 0's ``close_count_q`` inverted at the subtractor's
       input (``top_lane_control.sv``, line 103)
     - equivalent
     - The count is loaded only with 0 or 12, and only ``closing`` (count not
       zero) leaves it. The mutant counts 12, 13, 14, 11, 8, 9, 10, 7, 4, 5,
       6, 3, 0, which is also twelve non-zero steps, so ``closing`` is the
       same at every edge. Top mutant 2 of the RTL freeze record is of the
       same kind.
     - none needed
   * - top 21
     - lane 7's reset write of ``index[0]`` writes 1 in place of 0
       (``lane.sv``, line 87)
     - equivalent
     - ``index[0]`` is read only while ``busy[0]`` is high, and ``busy[0]``
       rises only at an instant start, which writes ``index[0]`` to 0 on the
       same edge. ``index[1]`` to ``index[3]`` follow it with the delays of
       ``busy[1]`` to ``busy[3]``, and each multiply-accumulator takes its
       first and last flags ANDed with ``busy[c]``. Top mutant 19 of the RTL
       freeze record is of the same kind.
     - none needed

Reproduction
------------

Sign-off puts every mutant of a level into one netlist behind a select that
``+signoff_mutant=N`` sets. The four changes sit there as follows:

- lane 7: the first stage's ``CLK`` is ``core_clk ^ on[7]``,
- lane 29: the output of the AND is XORed with ``on[29]`` before it meets
  ``fifo_full``,
- top 3: the subtractor takes ``{close_count_q[4:2], close_count_q[1] ^
  on[3], close_count_q[0]}``,
- top 21: the memory write port of ``index[0]`` that ``!reset_n`` enables
  writes ``{2'b00, on[21]}``.

We ran the release's mutant benches for each of the eight runs, once with the
mutant and once without, with ``+trace_lane`` set to the lane concerned, which
lists every output with its time. For lane 7 (lane 0), top 3 (lane 0) and top
21 (lane 7) the logs are the same line for line, times and status changes
included. For lane 29 they differ only in ``fifos``, where each lane's
overflow bit rises 7.2 ns earlier with the mutant.

Sign-off's proofs for top 3 and 21 ran under a 20-second CPU limit on the
whole flattened top and left empty logs, so both stayed survivors. Lane 7 and 29 are not equivalent.

For lane 7 we made two scratch runs outside the repository. A stand-alone
bench of ``reset_sync`` and a copy with the first stage on the falling edge,
swept over 90 positions of a 1 ns pulse in 10 ps steps, gave::

    1 ns pulse: plain 3 to 4 edges, mutant 2 to 3 edges

A scratch case reset lane 0 twenty times with its clock stopped, releasing the
pin at IN_CLK edges of five phases against the core clock, while instants came
at full rate. In 2 of the 20 the mutant kept one output more, the one the
plain RTL drops, and delivered the same eight outputs one place later. The
other 18 were the same.

The new run full
----------------

``full`` starts all eight lanes and fills every output FIFO to exactly eight
outputs with the lane clocks stopped. The FIFOs stay full for about 290 ns,
then the clocks start, and the bench requires every output in order
(``DELIVERED_CHECK``) and the lane overflow bits at 0 in the final status,
which it compares under a mask of ``ffffffff``. This is done twice, with the
write pointer starting at 0 and then at 12, so that the second fill crosses
the pointer's wrap. A bound probe in a scratch build confirmed both starts and
saw no write while a FIFO was full.

The run is generated by ``tests/gen_cases.py`` (``full``, seed 9) into
``tests/cases/full``: 1,077 IN_CLK cycles, 608 compared outputs, status
``ff000000``. Rewriting every case to a scratch folder gave the eight existing
folders byte for byte. The locked bench carries the run unchanged, since it
takes its folder from ``+test`` and already compares the final status word,
and the locked folders are untouched. The run takes 0.30 s in Verilator.

``"+test=full"`` stands after ``"+test=fifos"`` in the bench's ``plusargs``
of both 3.0 design files (``designs/*-3.0.json``). For this record we ran
sign-off with copies of the two 2.0 configurations and design files that
carry the entry.

With the mutant, ``full`` fails on the final status in every lane::

    ERROR status ffff0000, expected ff000000 under mask ffffffff (bits 00ff0000 differ)
    full: 1 errors
    BENCH FAIL

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - release 2.0 sign-off
     - with ``full``
   * - lane bench
     - 8 of 8 runs, 7.2 s
     - 9 of 9 runs, 8.9 s
   * - lane mutants, all draw
     - 28 of 30
     - 29 of 30
   * - lane mutants, control draw
     - 20 of 20
     - 20 of 20
   * - top bench
     - 8 of 8 runs, 10.9 s
     - 9 of 9 runs, 10.8 s
   * - top mutants, all draw
     - 28 of 30, 1 equivalent
     - 28 of 30, 1 equivalent
   * - top mutants, control draw
     - 18 of 20, 1 equivalent
     - 18 of 20, 1 equivalent

The seconds are the sum of the runs' own times (``rtl_simulation_s``). The
draw is the release's, since no RTL changed. ``mutants.csv`` now names
``full`` as the catching run for 45 of the lane's 49 caught mutants and 38 of
the top's 46.

What was run
------------

All runs were made at 5747efd with this record's changes, on four threads of
a shared machine. The RTL and testbench are those of e208c03. The sign-off runs used copies of
``signoff/lane-2.0.toml`` and ``signoff/convolver-2.0.toml`` whose design files
carry the extra entry, each with its own out folder:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - level and checks
     - result
     - time
   * - lane: bench, mutants
     - pass, 9 of 9 runs, 29 of 30 and 20 of 20, survivor 7 left
     - 2 min 35 s
   * - top: design, bench, mutants
     - pass, 9 runs (at most 12), 28 of 30 and 18 of 20, survivors 3, 21,
       104, 110
     - 8 min 31 s
   * - lane: gatesim
     - pass, ``full`` on the synthesized and final netlists from three
       random starts and from all ones
     - 5 min 11 s
   * - top: gatesim
     - pass, as for the lane
     - 3 min 19 s
   * - lane: design, lock
     - pass, 0 of 91 locked files changed
     - 29 s

Besides these, the trace comparisons above used the release's own mutant
benches, and the scratch runs for lane 7 and the write pointer probe used our
own builds of the RTL in ``build/mutants-2.0``.

Not run, and weaknesses
-----------------------

- Coverage, the four-state check, the gating and partition pin checks and the
  netlist pin checks were not run with ``full`` for this record. They run with
  it in release 3.0's sign-off, whose design files carry the entry.
- Top 3 and 21 rest on the arguments above. No formal proof of ours was run,
  and sign-off's own proofs stopped at their limit in the release and again
  here.
- Only the release's draw was simulated, with no other seed.
- Lane 0 is the only lane that no run disables in traffic. A probe bound to
  the lane control in a scratch build saw every other lane's closing count
  leave 0 in ``segments`` or ``enables``, and lane 0's never, so top 3 is not
  even exercised. Its argument does not need that, but any other mutant of
  lane 0's count or gate closing would go unseen.
- The bench compares the lane overflow and underrun bits only at the end of a
  run. A spurious flag that a later clear removes goes unseen, which is why
  ``full`` sends no clear.
