Changed lane units against release 1.1, formal check
====================================================

Release 2.0 puts the gain ring's entries and the staging words behind clock
gates (the convolver plan, Lane power (release 2.0), changes G1 and G2). We
compare each changed unit with its 1.1 copy from ``tests/cases/release_1_1`` in
a SymbiYosys miter, with the test enable low, and the whole 2.0 lane with the
1.1 lane over a bounded run. ``make formal-units`` runs the comparisons and
``make test-formal-units-bad`` shows them failing on wrong copies. The files are
in ``tests/formal``. The figures below come from these two targets and from
``make test-formal-lane-bad``, run at 81e6d03 (RTL of 228de7d) with this
check's files added, three jobs side by side with one thread each, except where
a scratch run is named.

Model
-----

- One formal step is one core edge, as in the output FIFO's check. The core
  clock is a register that is high from the second step on, and each clock's
  sample is held at 0, so a clock that is high in a step rises in it.
- The clock gate cell has a formal model of our own. Its output is high in a
  step when the enable stood high in the step before, which is the value the
  kit's latch holds at the rising edge. A register behind a gate is clocked
  only by the gate's output.
- The clock script refuses a design whose sampled clocks are anything but
  ``core_clk``, ``lane_clk`` or gate outputs, or whose count of gates differs
  from the expected one (9 for a gain ring, 24 for the segment unit, 60 for a
  lane). A gate that the front end folds away, such as one held open by a
  constant test enable, is caught there.
- Arrays are read as registers, and the script refuses any memory. The first
  2.0 RTL wrote one array of entries on eight gated clocks, which the front
  end's default made a memory, and ``memory_map`` left it unmapped (``write
  clock 2 is incompatible with other clocks``). The RTL now declares each gated
  register in a block of its own.
- Each release is read in a compilation of its own, with a probe wrapper that
  brings the unit's registers out for the invariants. The two lanes are both
  named ``lane``, so the 1.1 one is renamed after it is read. The committed
  1.1 copies are used as they are.
- The RTL's own assertions are not read.

Gain ring
---------

The start is any state after a reset: ``reset_n`` is low at the first edge and
every other register of both copies is arbitrary. ``load`` and ``rotate`` are
free, also together, since both releases let a load win. The miter asserts:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - assertion
     - meaning
   * - ``gain_i_equal``, ``gain_q_equal``
     - the gain operands, the unit's outputs, are equal at every edge
   * - ``loaded_equal``
     - both have taken a segment since the reset, or neither
   * - ``turn_one_hot``
     - ``turn`` marks exactly one entry
   * - ``operands_zero_until_load``
     - the operands are zero while ``loaded`` is low
   * - ``head_at_position_0``
     - once loaded, the head holds the 1.1 ring's position 0, gains and slopes
   * - ``entries_in_ring_order``
     - once loaded, entry ``turn + k`` (mod 8) holds position ``k``, gains and
       slopes

The last five are the induction invariant. With them, k-induction closes over
two steps. In a scratch run on the first 2.0 RTL, ``abc pdr`` did not finish
on either unit within its 10-minute limit.

Segment unit
------------

Both releases keep the same registers, so the miter starts both copies in one
arbitrary state and asserts that the outputs (``ready``, ``take``,
``staged_pairs``, ``underrun``) and every register stay equal, with the reset
and all inputs free. From unrelated states the check would fail at once: the
staging words have no reset and are the port ``staged_pairs``, in 1.1 as in
2.0, so two copies differ there until every word has been written again.

Lane
----

Both lanes are held in core reset and ``lane_rst_n`` for four steps, then run a
fixed schedule: a trajectory word offered in every cycle and an instant every
nine cycles, with no further core reset. Samples are 0 or 1 in I and in Q, so
that a product passes a gain or nothing. Trajectory data, ``lane_clk``,
``lane_rst_n``, ``ctrl_enable`` and ``scan_in`` are free, and ``scan_en`` is
low. The output side, the same unit in both lanes, starts at zero in both, and
every other register starts unrelated. All six output pins are compared from
step 4 on.

The first segment is taken at step 77, after the eight instants of the start
segment, and the first output computed with its gains reaches the pins at step
97 (found with a scratch copy of the miter that asserted the pins stay zero).
Up to step 93 the solver needs no search. Steps 94 to 97 take 200 s of the
202 s. The first gains that have been through the ramp belong to the tenth
instant and reach the pins at about step 106, beyond the depth, so the lane
run shows the load and the first instant of new gains at the pins but not the
ramp, which rests on the unit proof.

Earlier forms of the lane run, in scratch runs, were slower. With the
schedule free, ``abc bmc3`` reached about 26 steps in 5 minutes, since the solver has to show at
every step that no load can come before the staging file is full. With
full-width samples, step 94 alone took over 4 minutes.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - task
     - result
     - time (s)
   * - ``ring_prove``
     - proved, k-induction over 2 steps
     - 69
   * - ``segment_prove``
     - proved, k-induction over 2 steps
     - 8
   * - ``lane_bmc``
     - no difference in 103 steps (bounded)
     - 235
   * - ``ring_cover``
     - entry 3 holds while the head moves (step 3), takes the ramp in its turn
       (step 6)
     - 8
   * - ``segment_cover``
     - word 5 holds while the count moves (step 1), is written in its turn
       (step 1)
     - 9

``make formal-units`` took 235 s. The covers show a gated entry and a gated
staging word holding through a running clock although their data inputs
differ, and taking their data when their gates open.

Wrong copies
------------

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - copy (``tests/cases/formal_units_bad``)
     - change
     - result
   * - ``gain_ring_next_entry``
     - a turn at entry ``e`` opens the gate of entry ``e + 1``, so the ramp is
       written back to the wrong entry
     - ``entries_in_ring_order`` from step 3, ``gain_i_equal`` and
       ``gain_q_equal`` at step 10
   * - ``gain_ring_slope_gate``
     - the slope gate opens at every turn
     - ``entries_in_ring_order`` from step 3, ``gain_i_equal`` and
       ``gain_q_equal`` at step 12
   * - ``segment_next_word``
     - word ``w``'s gate opens at word count ``w + 2``
     - ``staged_pairs_equal`` at step 1
   * - ``clock_gate_open``
     - the gate model's latch also passes ``CLK``, so every gate is open from
       the second step
     - ``entry_holds_while_head_moves`` unreached in 12 steps
   * - ``lane_segment_gates_open``
     - a lane copy that ties the segment's test enable high
     - refused by the clock check, 36 gates of 60
   * - ``segment_next_word`` in the lane
     - as above, in the lane run (``make test-formal-lane-bad``)
     - ``lane_data_equal`` at step 97

The wrong ring copies break the invariant at the first turn after a load, but
the outputs differ only once the head comes back to an entry that missed its
ramp or took wrong slopes, eight turns on. ``make test-formal-units-bad`` took
49 s. ``make test-formal-lane-bad`` took 304 s and is kept out of it for that
reason. ``make formal-fifo`` and ``make test-formal-fifo-bad`` still pass (117 s
and 5 s).

Not covered
-----------

- Test enable high (scan shift). Every gate is open then and both units write
  in every cycle, which the check does not compare with 1.1. A design whose
  gates fold away under a constant test enable is refused, not compared.
- A four-state start. The miters start from arbitrary two-state values.
- The gain ring before its first load. Only its outputs are compared there,
  and entries and head may differ from 1.1, as the plan allows.
- The segment unit from unrelated start states (see above).
- The gate's timing. The model passes an edge when the enable stood high in
  the step before. Glitches and the clock-gating margin belong to timing.
- In the lane run: one schedule, samples of 0 and 1, no core reset after the
  start, an output side that starts at zero, and no ramped gains at the pins.
- The RTL's assertions (``load_outside_use``, the RTL's ``turn_one_hot``,
  ``words_while_filling``, ``release_after_take``). The miter's own
  ``turn_one_hot`` is proved for the 2.0 ring.
