Release 1.1 ECO: output FIFO reset order
========================================

Cause
-----

From an X start, the routed netlists of release 1.0 failed the testbench's
``segments`` run at lane 7's first enable after power-up: 660 of 663 expected
outputs were never delivered (``runs/pin-check-1.rst``). The lane's output FIFO
had two faults in the order in which its sides leave reset.

- The LANE_CLK (read) side took its core reset from ``reset_for_lane_n``, a
  register on the lane's gated clock. A lane disabled since power-up has never
  clocked it, so at the first enable the read side was still running, popping
  toward a write pointer that had never been reset, when the write side left
  its four-edge reset.
- The write side trusted its copy of the read pointer as soon as the copy read
  0. A read side that is still popping, or whose old pointer passes through 0,
  shows that too, and the read side's reset then moved the pointer back.

The record for 1.0 argued that silicon was safe for a stale but static copy.
That argument did not cover a read side still popping, and sign-off does not
judge reset-domain crossings, so the design had to be made safe by
construction.

Fix
---

The write side now orders the two sides by a handshake (``plan.rst``, Output
FIFO resets). ``write_ready``, a core register cleared at once by the partition
reset pin and on every write-side reset, holds the read side in reset through
its synchronizer. The synchronizer's first plain flop comes back into CORE_CLK
through three flops, whose later two are loaded with "not held" during a
write-side reset. ``write_ready`` rises only on a sample taken since the reset
that shows the read side held, and ``read_reset_seen`` only on a later sample
that shows it released. The change is ``eco/lane_output_reset_order.patch``; the
committed ``rtl/`` stays as at 1.0. A reviewer with only the specification and
the change worked its cases (``doc/design_review.rst``, T1 to T8).

The ECO
-------

``make eco-lane`` runs ``flow/lane/eco.tcl`` on the routed 1.0 lane
(``11_route``) and writes ``13_eco``. It finds every object by register, pin and
net queries, adds and connects the new cells, places them with every start
cell locked, routes only the nets whose pins changed, extracts, and repairs
hold on the new endpoints. The handshake's first stage takes LANE_CLK data on
CORE_CLK, and in shift the top's clock trees bring a partition's two clock
pins up to about 30 ps apart, which the lane's constraints do not see. Flat
timing of a first ECO with the flow's 10 ps hold margin missed shift FF hold by
17.5 ps on that path, so the stage now holds that one endpoint to 45 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - release 1.1 ECO
   * - cells added
     - 19: one DFFASRHQNx1 (``write_ready``), three DFFHQNx1 (its
       synchronizer), two NAND2, one OAI21, one INV, one AND2, one TIEHI and
       nine BUFx2 for hold (four on ``write_ready``'s set, five on the
       synchronizer's first stage)
   * - cells removed
     - 4, left without loads: the AND4 and INV that found the read pointer's
       copy at 0, and two buffers that carried ``reset_for_lane_n`` to the
       read side's synchronizer
   * - cells changed
     - 3: the OA21 of ``read_reset_seen``'s next state and the reset pins of
       the read side's two synchronizer cells
   * - start cells moved
     - 0 (checked by the stage, and by sign-off's frozen check)
   * - nets rerouted
     - 32 in two rounds by the stage's count, 34 by sign-off's
   * - router and antenna violations
     - 0 and 0
   * - pins, pin order, outline, clock tree
     - as at 1.0; the abstract's outline and all 217 pins are identical
   * - ``reset_for_lane_n``
     - kept on its scan chain with no functional load

Before and after
----------------

The flow's own timing is the stage's extracted analysis, which keeps the
flow's margins. Sign-off's figures come from the whole run ``lane-1.1`` on the
development build at 520b2f1, against release 1.0's (``runs/release-1.0.rst``),
and the release run of 1.1 gave the same (``runs/release-1.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.0
     - release 1.1
   * - flow: func SS setup / hold (ps)
     - +10.4 / +30.5
     - +10.4 / +30.5
   * - flow: func FF setup / hold (ps)
     - +136.4 / +12.4
     - +136.4 / +12.4
   * - flow: shift FF setup / hold (ps)
     - +887.3 / +12.4
     - +887.3 / +12.4
   * - sign-off setup / hold, all scenes (ps)
     - +22.5 / +12.9
     - +22.5 / +12.9
   * - static IR drop, worst rail
     - 0.33% (2.29 mV)
     - 0.33% (2.29 mV)
   * - power
     - 17.72 mW
     - 17.72 mW
   * - placed cells, cell area
     - 26,088, 4,112.6 um2
     - 26,103, 4,114.7 um2
   * - wire length
     - 104,326 um
     - 104,381 um
   * - flat timing, setup / hold (ps)
     - +16.1 / +13.2
     - +16.1 / +13.2

The lane's Liberty changes at ``core_rst_n``, which now also reaches an
asynchronous set: its hold requirement at SS rose from about 47 to 74 ps and
its setup from 25 to 47 ps (FF: hold 35 to 49 ps). The top, timed with the 1.1
views, keeps setup +82.4 ps and hold +18.0 ps.

Checks on the ECO
-----------------

- Equivalence of ``13_eco.v`` with the patched RTL by our equivalence step:
  equivalent. The 1.0 netlist against the patched RTL fails, as it must.
- Sign-off's equiv, rtl, frozen (6 of 6, with the four new flops and the four
  removed gates listed) and goals (cells added 19 of at most 30, moved 0, setup
  and hold within 5 ps of 1.0) pass in the whole run ``lane-1.1`` and in the
  release run.
- Every testbench run from X on the routed top with the ECO'd lane in all eight
  partitions passes, 8 of 8, with lane 7 delivering all 660 outputs of
  ``segments`` (``make pin-check-netlist-x``). The 1.0 lane fails it as
  recorded (``make test-pin-check-netlist-x-bad``).
- The formal check of the reset order (``tests/formal``) passes on the patched
  RTL and fails on the 1.0 RTL.

Not run
-------

- The ECO was not tried on the top: the top's database is the 1.0 one, and its
  GDS is merged again with the ECO'd lane.
- Sign-off's DRC ran on its sample of windows, as at 1.0.
- No pattern generation covers the new flops, which stay off the scan chains.
