Design review
=============

The plan was reviewed twice by readers who had no part in it and got only the
requirements and the plan. They worked concrete cases through it and reported
faults they could show. Each row gives the failing case, its severity, what
changed, and the test or run that covers it. The second round (rows S1 to S4)
was done on paper only, with nothing run. A third round (rows T1 to T8) took
the reset-order change of release 1.1, with only the specification and the
change to read, before the change was signed off. A fourth round (rows P1 to
P10) took the power proposal of release 2.0 with only the specification, the
proposal and the power breakdown to read, before any of its RTL was written.

Every bench run named below passes in the sign-off command's bench check and in
the project's own simulator runs, and so do the gating test, the partition pin
check and the model's unit tests.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - With one read per word and one input per cycle on the spine, input 7
       reached the farthest operand register 12 edges after its read, over the
       limit of 7.
     - critical
     - Slices of a bank group are read two slots apart, an input that
       straddles two slices waits for both, and the spine has no column
       register. The worst input arrives 6 edges after its slice read.
     - latency table in ``plan.rst``; launch-edge assertion in the top; every
       bench run
   * - R2
     - Early-gated SRAM clocks failed hold on every read bit into the hold
       registers and the lanes' trajectory registers, at SS and at FF, since
       the SRAM view is typical only.
     - high
     - SRAM clock pins get their own latency through buffers after each gate,
       about 100 ps before the top's registers at SS; the gates stay early. The
       400 ps first set here assumed registers at 550 ps, and failed the SRAMs'
       own input hold once the registers came to about 345 ps.
     - trunk report with SRAM clock-pin latencies; signoff hold at SS and FF
       (both pass in the top's whole run of release 1.0)
   * - R3
     - History not written since reset was read as valid data, so a cluster
       with delay 500 put unknown values on the lanes for 500 periods.
     - high
     - A saturating count of instants written since reset zeroes a cluster's
       word while its delay is not below the count. The model treats history
       as zero.
     - bench run ``delays`` (delays 0 and 1023 after reset, core reset in
       traffic)
   * - R4
     - Core reset opened every lane gate, so disabled lanes' clock pins toggled
       during reset.
     - high
     - A disabled lane's gate stays closed in reset too. The enable registers
       are reset asynchronously, and enabling a lane holds its partition in
       reset for four gated edges.
     - gating test in ``tests/gating`` on the RTL and on the routed netlists;
       partition pin check over every bench run (``make pin-check``,
       ``pin-check-netlist``)
   * - R5
     - Disabling a lane froze it mid-period, and re-enabling resumed stale sums
       with misaligned gains. Queue words popped while it was disabled were
       lost.
     - high
     - Enables change at an instant. Re-enabling restarts the lane from reset
       with a start segment and an empty output FIFO. The top stops sending a
       disabled lane's segments and ignores its status. ``lane_valid`` is
       qualified by a LANE_CLK copy of the enable.
     - bench run ``enables``
   * - R6
     - A segment swap in one cycle could not land cleanly, since with clusters
       one slot apart some products of an instant used the new gains.
     - high
     - Each cluster takes its own pairs over in its idle slot, and the length
       is counted on cluster 0.
     - bench runs ``segments`` and ``workload``
   * - R7
     - A truncated or overflowed segment shifted every later segment of the
       lane (IN_CLK reset after 10 of 25 words, or a full queue).
     - high
     - Segments enter the queue all or nothing through a shadow pointer
       committed on the last word. The parser returns to idle on an IN_CLK
       reset, and a dropped segment sets status.
     - bench run ``segments``
   * - R8
     - Reset synchronizers built from scan flops could not assert without a
       clock, so with ``lane_clk3`` stopped in reset the core side never saw
       the reset.
     - high
     - Synchronizers are DFFASRHQNx1 pairs, asserted asynchronously and left
       out of scan. Each reset is also synchronized into every domain whose
       FIFO it touches.
     - bench run ``resets`` (a reset with its clock stopped); signoff
       crossings at both levels (pass)
   * - R9
     - A strobe one cycle early moved slot 0 while gate enables kept the old
       schedule. A write was lost and an SRAM was clocked with its chip enable
       low, which sent unknown data to every lane.
     - high
     - A free-running slot counter drives SRAM controls and gate enables from
       one schedule. The strobe is only checked, and realignment lengthens a
       period at its end.
     - bench run ``strobe``
   * - R10
     - A double-width trunk rule (64 nm on M6 and M7) is illegal in ASAP7.
     - medium
     - The trunk uses minimum width with double spacing.
     - trunk nets on M6 and M7 at minimum width with double spacing; signoff
       drc on the top passes on the 184 of 918 windows that it samples
       (release-1.0)
   * - R11
     - The enable-path budgets used optimistic cell figures.
     - low
     - Budgets recomputed with kit figures: a lane gate keeps about 350 ps and
       a bank gate about 255 ps.
     - gate-enable report at SS and FF in both modes: all 13 pass, worst
       setup +382.0 ps and hold +116.7 ps (release-1.0)
   * - R12
     - Reported: west-edge port registers clocked at 550 ps cannot meet 400 ps
       output and 360 ps input budgets.
     - not a fault
     - Port budgets count from the mean clock arrival at the port registers,
       which must be balanced among themselves.
     - signoff sdc and clocks checks on the routed top (pass)
   * - S1
     - A 10-bit count that saturates at 1,023 never lets a delay of 1023 read,
       so that cluster outputs zero for ever. A model with the same rule gives
       the same zeros.
     - high
     - The count is 11 bits and stops at 1,024. The model's unit test shows a
       1,023 limit failing.
     - model unit test; bench run ``delays``
   * - S2
     - Disabling a lane after ten words of a 25-word segment transfer left the
       queue pointing into the middle of that segment, so every later segment
       was misaligned.
     - high
     - A segment's queue space is freed only once it has taken over. On
       disable the transfer pointer returns to the free pointer, so an
       unfinished or staged segment is sent again whole.
     - bench run ``enables`` (disable during a transfer)
   * - S3
     - An asynchronous reset assertion reached the D inputs of running logic
       in the other domain, so a queue pointer update could land half done.
     - high
     - Two plain flops follow every reset synchronizer, so assertion reaches
       logic on an edge. Gray pointers cross in three flops, so the other
       side's reset is seen before its pointer returns to 0.
     - ``plan.rst`` resets section; bench run ``resets``; static timing
       cannot show the hazard itself
   * - S4
     - The result of a period with no input sample was not defined. Readings
       differed between skipping the write and writing zero, and on whether
       gains ramp meanwhile.
     - medium
     - An empty period writes no history, produces no output and takes no ramp
       step. The core waits for eight beats in the ingest FIFO before it takes
       the next instant, and the sender may send at most four non-sample beats
       in a row.
     - bench run ``resets`` (IN_CLK reset empties periods); interface sender
       rules

Release 1.1 reset order
-----------------------

The reviewer worked the cases of ``plan.rst``, Output FIFO resets, edge by edge
with either outcome at each synchronizer, and checked them with a simulation of
its own of the patched output side (random power-up state, random crossing
delays and recovery outcomes, random enables, ``lane_rst_n`` pulses and
``lane_clk`` stops; 360 runs, no violation inside the clock model). That
simulation is not part of the project. Every case of the rule came out clean:
a first enable after power-up, each reset alone in traffic and idle, enable,
disable and enable again, a read side still popping when the write side leaves
reset, a stopped ``lane_clk``, and a reset during a release.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - T1
     - CORE_CLK itself stops (not the lane's gate) while a lane is enabled,
       and ``lane_rst_n`` pulses. Only the read side is reset, and it delivers
       old outputs again. Release 1.0 behaves the same way.
     - medium
     - Outside the clock model. ``plan.rst`` now states that CORE_CLK runs
       whenever a lane is enabled, and the RTL comment that claimed either
       reset empties the FIFO with the other clock stopped is corrected. The
       reviewer's alternative, clearing ``write_ready`` from the lane reset's
       synchronizer at once, would put logic on an asynchronous set and was
       not taken.
     - a rule for the chip (``integration.rst``); no test stops CORE_CLK
   * - T2
     - A ``lane_rst_n`` runt of a few tens of ps gives a write-side reset one
       edge long, so the handshake can judge a sample taken as ``write_ready``
       fell. No data effect was found, since the same runt resets the read
       side through its own synchronizer.
     - low
     - ``interface.rst`` requires ``lane_rst_n`` low for 1 ns, so every
       write-side reset lasts two core edges, and ``plan.rst`` derives it.
     - not covered by a test: the formal check passes with the load that
       guards this case removed (``runs/formal-fifo-1.rst``)
   * - T3
     - The patch drops ``reset_for_lane_n``, a scan flop, so either a chain
       changes length or the netlist keeps a flop that the RTL lacks.
     - medium
     - The flop stays in the layout on its chain with no functional load,
       stated in ``plan.rst``, Scan.
     - sign-off frozen and equiv checks; scan shift of every chain of the
       ECO'd lane
   * - T4
     - The new crossing from ``read_held_n`` (LANE_CLK) into CORE_CLK must be
       bounded.
     - check
     - The lane's constraints bound every LANE_CLK to CORE_CLK path by
       ``set_max_delay`` of one core period already.
     - sign-off crossings and slack checks of the ECO'd lane
   * - T5
     - The shift-mode hold waiver for synchronizer first stages does not fit
       the new first stage, which drives a gate.
     - check
     - The waiver names ``*_sync.stage_q[0]`` only, so the new stage is timed
       for hold in shift. The ECO buffers its input.
     - ECO stage report (shift FF hold +12.1 ps); sign-off slack
   * - T6
     - ``write_ready`` and the two later synchronizer flops are off the chains,
       so they are X sources for test patterns.
     - low
     - Stated in ``plan.rst``, Scan. The project has no pattern generation.
     - none
   * - T7
     - ``reset_sync`` gains an output, so the top's RTL changes too.
     - check
     - The top's instances leave it open and its function is unchanged.
     - sign-off rtl and equiv checks of the top on the patched RTL
   * - T8
     - The specification gave the handshake's timing loosely (``write_ready``
       rises on gated edge 8, not three edges after the reset; the LANE_CLK side
       is reset from the third ``lane_clk`` edge, not at once), and no run
       covered the new orders.
     - clarity
     - ``plan.rst`` and ``interface.rst`` give the steps in edges a testbench
       can check.
     - the formal check of the reset order; every bench run from X on the
       routed netlists

The reviewer also noted that ``stat_overflow`` can pulse on a lane's first
gated edge from stale state, as in release 1.0. The top masks ``stat_*`` with
the lane's live flag until two edges after the partition reset ends, so the
pulse never reaches a status bit.

Release 2.0 power proposal
--------------------------

The reviewer worked the proposal of ``plan.rst``, Lane power (release 2.0),
through a load meeting a turn and an underrun, each reset alone in traffic and
the first cycle after it, a lane disabled and enabled again (also during a
segment transfer), scan shift and capture, the gate enables' timing, and the
budgets, and checked the gain file against a model of its own of the 1.1 ring
(300 random runs per case: the lane's schedule with empty periods, underruns
and resets, and free load, turn and reset sequences). That model is not part of
the project. With the load first, the proposal matched 1.1 in every run; with
the turn first, or with the operand registers one product behind the ring, it
failed in every run. The rows below changed the proposal before its RTL was
written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - The proposal made the head both 1.1's ring position 0 and the gain
       operands. If the operands had trailed position 0 by one product, every
       input would have taken the next pair's gain.
     - high
     - In 1.1 the operand registers copy position 0 at the same edges (load and
       turn), masked by ``loaded``. The 2.0 proposal keeps those 96 registers,
       fed from the same read multiplexer as the head, and gives an edge table.
     - unit miter of the gain file against 1.1; every bench run
   * - P2
     - A load and a turn in one cycle had no stated outcome; with the turn first
       on the pointer, a segment is read rotated.
     - medium
     - The load wins on data, head, operands and pointer, as in 1.1, and one
       ``load`` net drives the data select and the gates. The schedule never
       raises both; 1.1's assertion stays.
     - unit miter with free inputs; ``load_outside_use`` in every bench run
   * - P3
     - The reset that clears the head and ``turn`` was not named; the output
       FIFO's write-side reset, which carries ``lane_rst_n``, would zero the
       gains of a running lane.
     - medium
     - The registered partition reset ``reset_n`` only, as in 1.1.
     - bench run ``resets`` (``lane_rst_n`` alone in traffic); unit miter
   * - P4
     - The head's gain bits would have driven both the partial products and
       the ramp, and the ramp feeds eight entries, on paths with 28.5 and
       32.5 ps of slack.
     - medium
     - Operand registers kept (P1), so the head drives only the ramp. If the
       ramp misses, its result is registered and written a cycle later.
     - sign-off slack at SS and FF; ``runs/lane-route-3.rst``
   * - P5
     - The top's registers and ``lane_clk`` pin delays were balanced to the
       1.1 lane's tree; gated branches could move the boundary registers.
     - medium
     - LANE_CLK tree balanced to the new core tree, and flat timing with the
       2.0 lane decides whether the top keeps its layout. The 10 ps target on
       the boundary registers' arrival was not met (27 ps later at SS) and was
       dropped, since flat timing found over 70 ps of hold and 120 ps of setup
       on every boundary path.
     - flat timing; sign-off clocks and slack at both levels
   * - P6
     - Short paths into gated registers (``word_data`` into the staging
       words, staged slopes into the entries) may fail hold at FF.
     - low
     - Hold repair as for every path; hold buffer count reported against 1.1.
     - sign-off hold at FF in both modes; ``runs/lane-route-3.rst``
   * - P7
     - The read multiplexer was counted at 300 cells; it needs 800 to 1,300.
     - clarity
     - Corrected in the proposal. Area still falls.
     - synthesis cell count
   * - P8
     - Scan was only partly stated: chain lengths change, and the 1.1 decisions
       for ``write_ready`` and its synchronizer need restating for a lane
       stitched afresh.
     - clarity
     - ``plan.rst`` says which flops join the chains and which stay off.
     - scan shift through every chain with every gate open
   * - P9
     - Plain induction cannot show the gain file equal to 1.1, since between
       loads the two hold unrelated values.
     - clarity
     - The miter asserts the relation of P1 as its invariant (head equals
       position 0, entry ``turn + k`` equals position ``k``, while
       ``loaded``).
     - ``make formal-units``, and its failure on wrong copies
   * - P10
     - At half the estimated saving the lane would sit just under the target.
     - low
     - The first layout's own power is read before sign-off, and G3 stays
       ready.
     - sign-off power of the 2.0 lane; ``runs/power-2.0.rst``

