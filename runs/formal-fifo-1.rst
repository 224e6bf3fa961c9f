Output FIFO reset order, formal check
=====================================

The check proves the reset order of a lane's output side (``lane_output`` with
its FIFO, reset synchronizers and the handshake) with SymbiYosys, from an
arbitrary start state, which stands for every power-up state. It runs on the
patched RTL of release 1.1 (``make formal-fifo``) and must fail on the 1.0 RTL
(``make test-formal-fifo-bad``). Both are in CI. The files are in
``tests/formal``.

Model
-----

- One formal step is one clock edge. The gated core clock and ``lane_clk`` are
  free, within the ratio below, so the order of edges is free, which also stands
  for either outcome at each synchronizer.
- A thin adapter per release connects the harness, since 1.1 adds
  ``core_rst_n`` to ``lane_output`` and drops ``reset_for_lane_n``. Each holds
  the lane's boundary registers for the resets. The DFFASRHQNx1 cell has a
  model of our own, because the kit's model forces a power-up value.
- Each write carries its write pointer (4 bits) as data, so order, loss and
  duplication show in the delivered value. Only that part of the data is
  checked.

Assumptions, each taken from the specification:

- At power-up the core reset is asserted, so the lane's gate starts closed.
- Eight to ten free core edges fall between two lane edges (8.138 ns against
  0.9042 ns, with jitter).
- A start opens the gate with ``core_rst_n`` low, and ``core_rst_n`` rises only
  with the gate open, after four gated edges have sampled it low.
- When the gate closes, ``core_rst_n`` and ``ctrl_enable`` are low by the third
  free edge.
- ``ctrl_enable`` rises only after a partition reset has ended since it last
  fell, and may fall at any edge.
- ``lane_rst_n``, ``total_valid`` and the order of edges are free.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - property
     - meaning
     - result
   * - ``read_side_held_in_partition_reset``
     - while ``core_rst_n`` is low, the read side's reset chain holds and the
       port is closed
     - proved (PDR)
   * - ``read_pointer_copy_in_order``
     - ``read_reset_seen`` high only if the read side has been reset since the
       write side's last reset
     - proved (PDR)
   * - ``write_pointer_copy_defined``
     - a running read side's copy of the write pointer was sampled after the
       write side's last reset
     - proved (PDR)
   * - ``port_closed_until_paired``
     - ``lane_valid`` stays low until the read side has been reset after the
       write side
     - proved (PDR)
   * - ``delivered_entry_paired``
     - each delivery comes from a pop after both sides' current resets
     - proved (PDR)
   * - ``entries_in_range``
     - pops never pass the write pointer, writes never lap the read pointer
     - BMC, 60 steps
   * - ``delivered_in_order``
     - each delivery carries the popped pointer, in order, without loss or
       duplication
     - BMC, 60 steps

Every cover is reached: a re-enable during the handshake (step 9), a
``lane_rst_n`` pulse in traffic (step 43), a read side still popping when the
write side leaves reset (step 48), and a first enable after power-up that
delivers (step 50). Sixty steps are at least 54 core edges, about 50 ns, which
takes in the first enable and the handshake from power-up but only about one
lane period of delivery after the first output. The two content properties
are not proved beyond that depth: PDR did not converge on them, also with a
strengthened FIFO invariant after 15 minutes.

On the 1.0 RTL the check fails, as ``test-formal-fifo-bad`` requires::

    failed assertion output_fifo_check.read_side_held_in_partition_reset ... step 1
    failed assertion output_fifo_check.read_pointer_copy_in_order ... step 7

At step 1 a lane disabled since power-up holds ``reset_for_lane_n`` high, since
it was never clocked, and its read side runs. At step 7 the write side leaves
its four-edge reset, reads its copy of the read pointer as 0 from its power-up
value and sets ``read_reset_seen``, while the read side's reset has not yet
reached its logic. Run further, the write side trusts a stale copy (read
pointer 7) and its ninth write overwrites its first (``entries_in_range``,
step 16).

``make formal-fifo`` took 136 s, three tasks side by side on one thread each
(PDR 17 s, BMC 135 s, covers 13 s), and ``make test-formal-fifo-bad`` 4 s, on
the development build at 78a718f with this check's files added.

Weaknesses
----------

- Without the clock ratio, PDR fails ``port_closed_until_paired``: a lane clock
  fast enough to give four edges within the three free core edges that the top
  takes to drop ``core_rst_n`` after a ``lane_rst_n`` pulse lets the read side
  restart alone. This lies outside the specified clocks.
- Scratch copies of the 1.1 RTL with one fault each were tried and not kept:
  the 1.0 rule (trust when the copy reads 0), ``write_ready`` rising without a
  held sample, and ``read_reset_taken`` without its sample each fail
  ``read_pointer_copy_in_order``, and a ``write_ready`` that the pin does not
  set fails ``read_side_held_in_partition_reset``. Removing the "not held"
  load of the synchronizer's later stages during a write-side reset still
  passes, so no property covers that load. It guards the case of review row
  T2, a write-side reset only one edge long, which the model did not show.
- The ``lane_output`` assertion ``data_zero_when_idle`` is not checked here,
  since the design is read with assertions off. The Q half of the data, data
  bits above the pointer width and the top's take cadence are not modelled.
