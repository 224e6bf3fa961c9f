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
A fifth round (rows V1 to V17) took the speed-grade section of release 3.0
with only the specification to read, before the grade's layouts were signed
off. Its proposals and the runs that covered them are given with each row. A
sixth round (rows W1 to W30) took the spare-cell section and the failure-rate
limit of release 3.1 with only the specification to read, before any layout
with spares. It was done on paper, with the kit's LEF and Liberty for cell
facts and nothing run on the design. A seventh round (rows Y1 to Y18) took the
clear mask of release 3.2 with only the interface and the change to read,
before any of its RTL was written.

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

Release 3.0 speed grade
-----------------------

The plan's section Speed grade (release 3.0) was worked through on paper before
the grade's layouts were signed off. Only the specification was read and
nothing was run, so every figure below is either one the section gives (the 2.0
layouts timed at the grade, and lane run 1) or arithmetic on those. Each case
was taken at SS and FF with 5% derates and with the uncertainties of the
specification, which the grade keeps in picoseconds. On an unchanged layout a
full-cycle path between registers of one clock therefore loses exactly 904.2 -
822.0 = 82.2 ps of setup slack and keeps its hold slack, and every step that is
counted in edges scales with the period. No case changes the function, a cycle
count or the latency table. The rows are gaps in the section's figures and
checks, and the last two record worked cases that pass.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - V1
     - The figures for the unchanged 2.0 lane disagree. The 2.0 view's minimum
       period of 877.9 ps puts the lane's worst path at 904.2 - 877.9 =
       +26.3 ps at the 2.0 period, which is -55.9 ps at the grade and close to
       1.1's complex sums (+22.5 ps, so -59.7 ps). The section reads +4.5 ps
       between registers. If the view's figure comes from a path that the
       lane's own timing groups leave out, that path is missing from the list
       of misses. Lane run 1 shows a gap of the same kind, since +107.0 ps
       implies a minimum period of 715 ps and its view gives 792.6 ps. The 1.1
       gain operands (+28.5 ps) and ramp (+32.5 ps) would read -53.7 and
       -49.7 ps if unchanged, and no 2.0 figure is given for either.
     - medium
     - The run record gives each timing group's 2.0 slack at 0.9042 ns beside
       its slack at the grade, and names the path behind each view's minimum
       period. The lane's margin is the smaller of its slack between registers
       and 822 ps less its view's minimum period (29.4 ps for lane run 1). The
       reserves that were not taken are judged against that margin.
       Taken: ``runs/speed-1.rst`` tables every group of the 2.0 lane at both
       periods. The view's figure was traced to the layout tool's own pessimism
       and the setup uncertainty, not to a path that sign-off leaves out (plan,
       Speed grade: 2.0 view 877.9 ps against 817.5 ps from sign-off's slack).
     - ``runs/speed-1.rst``; the 3.0 lane's view at 804.0 ps passes the top's
       minimum-period items in the 3.0 sign-off
   * - V2
     - ``frame_strobe`` into the sequencer reads +0.2 ps at the top and
       -18.5 ps flat. The 20 ps repair margin of K4 leaves 20 - 18.7 = 1.3 ps
       flat, and only while the die's mean flop arrival stays 18.7 ps behind
       the top's own registers. K4 rebuilds every tree against a new lane, so
       that offset will move. The 360 ps input delay, kept in nanoseconds,
       takes 44% of the grade's cycle (40% at 0.904 ns), and the path already
       carries two hold buffers that cannot be taken out to gain setup.
     - medium
     - Port delays are counted from one reference at both levels and flat,
       the mean arrival at the port registers as row R12 settled. Failing
       that, the top's repair margin is set from the offset measured on the
       3.0 trees plus 10 ps. The same path is reported for hold at FF.
       Taken: the 20 ps margin, measured after K4. The reference is left as row
       R12 set it.
     - flat timing of the 3.0 build: ``frame_strobe`` at +58.0 ps (SS), hold
       at FF +10.4 ps worst over all paths
   * - V3
     - K3 costs more of the enable's crossing bound than the 20 ps it
       assumes. Raising the removal at ``enable_port_sync.second`` from -10.3
       to +15 ps at SS needs at least 25.3 ps more delay at SS on that pin,
       which leaves at most 44.5 - 25.3 = 19.2 ps of the bound. The hold at the
       first stage of ``enable_sync`` (-2.3 ps at FF) needs 17.3 ps at FF,
       which is more at SS. The timing exceptions exempt every synchronizer's
       first stage from hold in shift, yet K3 reports such a failure in shift,
       so either the waiver does not match that stage's name or the figure
       comes from the other mode. In func the crossings are false paths for
       hold, so a hold margin "checked in both modes" is checked in shift only.
     - medium
     - The buffers are sized at SS for the removal and at FF for the hold, and
       the bound's slack after them is reported and kept at 10 ps or more.
       Every synchronizer's first stage is listed with the shift waiver that
       covers it or the reason it is timed.
       Taken otherwise: the lane enable's port got its own split (450 ps
       outside), so the buffers fit, and the bound keeps +62.0 ps. The shift
       waiver names ``all_registers``, so hold from the port into a first stage
       stays timed, which is where lane run 1 failed.
     - lane sign-off in the 3.0 sign-off: crossing bounds +62.0 ps at SS,
       removal in shift +26.8 ps at FF
   * - V4
     - No crossing-bound or reset-recovery figure is given for the top, and
       none for lane run 1, although the 2.0 lane at the grade had only
       +11.1 ps on a crossing and +14.9 ps of recovery. At the top every bound
       falls from 904 to 822 ps. This includes the ingest FIFO's 98-bit words
       read through the 16-entry multiplexer into the head register, and the
       core reset's path along the trunk to the lane gates' enable registers.
     - medium
     - The grade's run records give crossing bounds, recovery and removal at
       SS and FF for the lane, the top and flat, each with its worst path.
       Taken: ``runs/speed-3.0.rst`` gives the classes for each run.
     - ``runs/speed-3.0.rst``; both sign-off runs and flat timing of the
       3.0 build
   * - V5
     - The specification sets no limit on synchronizer failures, and the grade
       shortens the resolution time of every synchronizer into CORE_CLK by
       82.2 ps while the sampling rate rises by 10%. For a settling constant
       tau the failure rate rises by :math:`1.1\,e^{82.2/\tau}`, about 67
       times for tau = 20 ps and 4,100 times for 10 ps. Gray pointers and
       ``read_held_n`` have a third flop. The two-flop paths into CORE_CLK do
       not (the release of the reset synchronizers, and the overflow flag,
       whose flop count the plan does not give).
     - medium
     - An MTBF limit is stated and computed at SS for every synchronizer into
       CORE_CLK, from the first stage's slack to the next stage and a settling
       constant simulated for the flop at SS.
       Not taken: the specification sets no failure-rate limit and no settling
       constant is characterized for the kit's flops. Listed as open in the
       README.
     - none
   * - V6
     - K4 rebalances the trunk, the 13 gates and the register tap to the 3.0
       lane but not the ``lane_clk`` pin delays. These match each partition's
       ``core_clk`` pin arrival because shift drives one clock onto both pins,
       and in shift the paths between LANE_CLK and CORE_CLK inside a lane are
       timed for hold. The handshake's 45 ps margin and the failures of K3
       come from this relation, and the 3.0 lane's trees move it.
     - medium
     - K4 sets each ``lane_clk`` pin delay from the 3.0 lane's ``core_clk`` pin
       arrival, and flat hold in shift covers every path between LANE_CLK and
       CORE_CLK of each partition.
       Taken: the ``lane_clk`` target adds the routed estimate error (top run
       2), and the read side's reset synchronizer takes a 45 ps hold margin
       (lane run 4).
     - flat timing of the 3.0 build in shift: skew across a partition's two
       trees 27.6 ps (SS), hold +10.4 ps (FF)
   * - V7
     - Hold does not depend on the period, so the 2.0 layouts keep +11.1 ps in
       the lane and +16.8 ps at the top at FF. The larger cells of K1 and the
       rebuilt trees shorten short paths and move the boundary registers'
       clock, and no hold limit is set across the boundary (2.0 had over 70 ps
       flat). Read bits of the trajectory SRAMs reach the lanes' trajectory
       registers (row R2), and the SRAM's typical-only view does not speed up
       at FF, so the hold of those boundary paths at FF is optimistic.
     - medium
     - Flat hold at FF in both modes holds every boundary path to the lane's
       10 ps margin. The SRAMs' clock-to-Q carries an early derate at FF equal
       to the standard cells' FF-to-TT delay ratio.
       Taken in part: flat hold at FF in both modes is judged at 0 ps and
       above, with the lane's own 10 ps margin. No early derate was added for
       the SRAMs' typical view.
     - flat timing of the 3.0 build, hold +10.4 ps at FF; SRAM pins +42.8 ps
       at FF in the top's sign-off
   * - V8
     - The SRAM paths keep +146.4 ps at the grade only on a typical view with a
       10% derate standing for SS. With SRAM clocks about 100 ps ahead of the
       registers, addresses and write data get 822 - 100 = 722 ps and read
       data 922 ps. Nothing checks the SRAM's own minimum cycle and clock pulse
       widths, which fall to 822 ps and about 411 ps a phase before the gates
       and delay chains distort the duty cycle.
     - medium
     - The SRAMs' minimum period and pulse widths are reported at SS at the
       grade. The setup slack of SRAM paths is held above the SS delay that
       the 10% derate leaves out, taken as the SRAM's access and setup times
       scaled by the standard cells' SS-to-TT delay ratio.
       Not taken: the SRAM's typical view has no minimum period or pulse-width
       limit, so nothing can check them. SRAM paths keep +158.7 ps of setup at
       SS on the 10% derate.
     - top sign-off in the 3.0 sign-off; the trunk report gives SRAM clock-pin
       latencies
   * - V9
     - Sign-off computes IR drop from the bench's power at the specification's
       clocks, so a pass on the 3.0 layouts shows the slower clocks. Switching
       power grows with the clock, so the grade's drop is about 1.1 times the
       reported one. On the 2.0 figures that is 0.37% of the lane's 0.7% and
       0.90% of the top's 1.8%, which pass, but no check holds the grade's
       figure, and the fixed 3 mW per SRAM must grow too. SLVT passes in the
       lane (12.2% of 28% in lane run 1), and the top's share after K4 is not
       yet known.
     - medium
     - The 3.0 configurations limit the reported drop to the limit divided by
       1.1 (0.64% in the lane, 1.64% at the top) and count each SRAM at
       3.3 mW, or power is read with activity at the grade's clocks. The SLVT
       share is reported at both levels and over the chip.
       Taken otherwise: sign-off runs the workload with the core clock at the
       grade. The drop at every grade clock is given as an estimate beside
       sign-off's figure (1.1 times).
     - lane and top sign-off in the 3.0 sign-off; SLVT check of the same build
       (lane 12.4%, top 20.5%, chip 13.4%)
   * - V10
     - The port split keeps the 2.0 share (600 / 877 x 795 = 543.9 ps),
       although neither side's delays scale with the period. It takes 26 ps
       from the lane, whose worst port path stays at 209 ps, and 56 ps from
       the top. A flat slack of 180 ps on spine data bounds the sum of both
       sides and does not show that the top needs well under 544 ps. On the
       figures given the split passes (lane run 1 +48.9 ps at its ports, the
       top +71.0 ps at its partition pins).
     - low
     - The split is derived from each side's measured worst delay, the top
       getting its worst partition-pin path plus a margin and the lane the
       rest, and both delays are quoted.
       Taken in part: the split is kept at 544 ps and the lane enable gets 450
       ps. Each side's delay is not quoted separately, since the top is timed
       against the lane's view.
     - lane ports +38.4 ps at SS, top partition pins +51.7 ps, flat boundary
       +60.9 ps
   * - V11
     - The trunk's budget table still gives the gate-enable figures at 904 ps.
       At the grade the plan's derivation gives 822 + 220 - 550 - 27 - 73 -
       85 - 38 = 269 ps for a lane gate (351 ps before), and the bank gate's
       255 ps falls by the same 82.2 ps to about 173 ps. Both pass. The 2.0
       layouts at the grade read +342.5 ps setup and +126.1 ps hold at FF on
       the 13 gates, and +296.8 ps flat on the lane gates (1.0's +382.0 ps less
       82.2 ps is 299.8 ps). The 550 ps leaf latency in the derivation is the
       register arrival that row R2 replaced by about 345 ps, which would give
       474 ps.
     - low
     - The table gives 269 and 173 ps at the grade, and the derivation uses the
       enable registers' actual clock arrival.
       Taken: the plan gives 474 ps with the registers' actual arrival.
     - gate reports of the 3.0 build: 13 gates setup +232.8 ps, hold +133.6
       ps; the lane's 60 gates +170.2 ps, +80.8 ps
   * - V12
     - Scan shift stays at 100 MHz, so shift setup is unchanged, and with every
       gate open through SE no enable is timed in shift. The grade only
       tightens the crossing and reset bounds in shift to 822 ps, which func
       already sets on the same paths. The section says that every clock is
       10% faster, while SCAN_CLK is not.
     - low
     - The section says "every functional clock". The shift bound can stay at
       one core period.
       Taken.
     - lane and top sign-off in shift, 3.0 build
   * - V13
     - Times in nanoseconds elsewhere in the plan were derived at the
       specification's clocks. The read side leaves reset 30 to 50 ns after
       the enabling take. The same counts (8 to 9 core periods to gated edge 8,
       then 3 to 5 LANE_CLK periods) give 31.6 to 48.8 ns at 2.0 and 28.8 to
       44.4 ns at the grade. The FIFO depths and start levels, the nine-cycle
       period, the three-period segment transfer and the enable and disable
       sequences count cycles and the clock ratios stay, so they do not change.
       The output FIFO is still written once per nine core cycles and read
       once per ``lane_clk`` cycle, both at 135.168 MHz.
     - low
     - Such times are given in edges, or at both sets of clocks.
       Taken for the read side's figure in Output FIFO resets.
     - bench run ``enables`` at the specification's clocks; none at the grade's
   * - V14
     - The bench runs at the specification's clocks, so ``FIGURE lane_msps``
       reads 122.88 Msps and sign-off's power of the workload is that of
       122.88 Msps. The grade's 135.168 Msps and its power are derived, not
       measured. Every other target of release 2.0 includes the lane's
       14.18 mW, which the lane meets at the grade only below 14.18 / 1.1 =
       12.89 mW at the bench's clocks.
     - low
     - The 3.0 configurations state that throughput and power are judged at
       the specification's clocks and quote the grade's figures as derived.
       One workload run with the grade's clock periods shows the throughput at
       the pins.
       Taken in part: the configurations and the README say so. A workload run
       at the grade's clocks was not made, because the locked testbench fixes
       IN_CLK at 3.255 ns and only the core period follows ``+period_ns``.
     - none; sign-off's power run at the grade's core period
   * - V15
     - ``CLUSTERS`` may be set from 3 to 6, and every figure of the grade is
       for four clusters. At six the spine carries 50% more data to each lane
       and the lane has two more multiply-accumulators, and nothing bounds
       their timing at 822 ps.
     - low
     - The section states that the grade holds for four clusters.
     - none
   * - V16
     - Passes. Spine data must go from the launch register to the farthest
       operand register (about 150 um) in one cycle, 795 ps after setup
       uncertainty at the grade. Flat timing of the 2.0 layouts at the grade
       finds at least 180 ps of setup on spine data. The latency table is
       unchanged in edges, and its worst input (6 edges) takes 4.93 ns against
       the limit of 7 edges, 5.75 ns.
     - none
     - None needed. The spine needs no column register at the grade.
     - to be run: flat timing at SS after K4; the launch-edge assertion in
       every bench run
   * - V17
     - Passes. The crossings and the reset order hold at the grade, because
       every bound is one core period and every step is counted in edges. A
       reset pin reaches the receiving side's asynchronous stage within
       822 ps, while the sender's pointer returns to 0 on its own second edge,
       more than one core period after the pin, so the Gray pointers' third
       flop still lets the receiver see the reset first. The 1 ns minimum
       width of ``lane_rst_n``, from which the plan derives write-side resets
       of two core edges, exceeds the core period by 178 ps at the grade
       against 96 ps before. The core reset follows the trunk (220 ps to the
       partition pins) to the lane gates' enable registers, about a quarter of
       its 822 ps.
     - none
     - None needed for the function. The margins of V3 to V5 remain.
     - the output FIFO's formal check and bench run ``resets``, both counted
       in cycles; to be run: sign-off crossing checks at the grade (V4)

Release 3.1 spare cells
-----------------------

The plan's section Spare cells (release 3.1) and the new limit on the
synchronizers' failure rate were worked through on paper before any layout
with spares. Only the specification, sign-off's own description of its checks
and the kit's LEF and Liberty were read, and nothing was run on the design.
Rows that say "Taken" changed the section before the 3.1 layouts. Rows whose
case needs a fix to exist stay open, because no fix exists to run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - id
     - case and outcome
     - severity
     - fix or reason for none
     - covered by
   * - W1
     - Passes. The reach arithmetic reproduces: 2D of wire, the kit's wire
       estimate, Elmore delay of the two wires, and a grid cell's half width
       plus half height within D less 1 um.
     - none
     - none
     - the spare stage's grid; spare report on the 3.1 layouts
   * - W2
     - The first reach assumed a BUFx2 as the path's driver. An x1 gate
       (6.5 ps/fF) or a QN-only flop (7.8 ps/fF) drives the added wire, and
       the spare's input pin adds about 4 ps, so 16 um in the lane cost about
       41 ps against +38.4 ps.
     - medium
     - Reach with an x1 gate at each end and the spare's pin. Taken: 2.25 ps
       per um plus 4 ps, lane 14 um (36.6 ps), top 20 um (51.2 ps). The
       spare's own delay stays with the fix's logic.
     - spare report on the 3.1 layouts (farthest register 12.64 um in the
       lane, 17.87 um at the top)
   * - W3
     - The lane's +38.4 ps is a port path. The lane's view sets its register
       paths' margin (18.0 ps in release 3.0), which a wire of 16 um exceeds
       on the view's limiting paths, so the top would refuse the new view.
     - high
     - Name the path class behind each margin and derive the reach from the
       smaller one, or declare the view's limiting paths outside it. Taken in
       part: the plan names the classes, and says that a fix on a register
       path near the view's minimum period can use about 5 um of wire or must
       bring a view that the top accepts. A reach from 18 ps would need about
       80 islands in the lane.
     - open; the lane view's minimum period on 3.1 in ``runs/spares-3.1.rst``
   * - W4
     - A fix on ``ctrl_enable`` or on a crossing pin with a hold margin sits
       in a window between removal in shift and recovery in func. A detour of
       2D helps one and hurts the other.
     - medium
     - List those pins apart; a fix on them is judged against their own
       window. Taken in the plan's fix procedure (step 2 keeps the crossing
       and hold-margin lists), no trial fix run.
     - open: no fix exists to run
   * - W5
     - Passes. Island areas and utilization reproduce from the LEF, spares
       never switch, and each island shape fits its rows.
     - none
     - none
     - spare report and sign-off placement on the 3.1 layouts
   * - W6
     - A fix session that starts from the database alone may lose the lane's
       reserved M6 bands and route into the top's tracks.
     - medium
     - The bands are applied again as obstructions in the fix session.
       Taken in the fix procedure (step 3).
     - open: no fix exists to run
   * - W7
     - Passes. About 35 pins on each tie net, no capacitance or fan-out limit
       on the tie cells, a static net. The kit has no antenna rules, so the
       antenna check judges nothing here.
     - none
     - The plan says the kit has no antenna rules. Taken.
     - sign-off antenna (N/A) and electrical on the 3.1 layouts
   * - W8
     - Passes, with two gaps in the fix procedure: dont-touch must be cleared
       before a pin leaves the tie net, and an unused set or reset pin of the
       DFFASRHQNx1 needs the island's TIEHI.
     - low
     - Both in step 2. Taken.
     - open: no fix exists to run
   * - W9
     - Passes. A spare register joins its leaf net within D, which adds under
       2 ps there. Hold is mended with spare buffers.
     - none
     - Step 2 names the leaf net. Taken.
     - open: no fix exists to run
   * - W10
     - The frozen table keeps ``clock_tree`` with no exception, so a fix that
       clocks a spare register fails it as written.
     - high
     - Add ``except`` for the spares that a fix clocks. Taken.
     - open: no fix exists to run
   * - W11
     - A spare clock gate's SE sits on the tie net, but every gate's test
       enable must be ``scan_en``; a new gated branch arrives 25 to 35 ps
       after its neighbours.
     - low
     - Step 2: SE to ``scan_en``, the branch timed in both modes. Taken.
     - open: no fix exists to run
   * - W12
     - A fix that uses a plain spare flop as a register leaves it off every
       chain.
     - medium
     - One flop of each island an SDFHx1, which a fix can stitch. Taken: the
       mix has two DFFHQNx1 and one SDFHx1.
     - spare report on the 3.1 layouts (mix checked island by island)
   * - W13
     - About 110 stuck-at faults an island can never be tested.
     - low
     - Count them apart in any fault run. Taken in the plan; no fault run is
       part of this release.
     - open: no fault run
   * - W14
     - Passes. Spare registers lie outside every output's cone and their
       outputs are open.
     - none
     - none
     - sign-off equiv, rtl and structure on the 3.1 layouts, no entry for
       spares
   * - W15
     - After a fix, the replaced register keeps its RTL name while the spare
       carries a spare's name, so equivalence, the crossing lists and the scan
       exclusions find a dead cell.
     - medium
     - Rename both in the fix. Taken in step 2.
     - open: no fix exists to run
   * - W16
     - Passes. Spares are ordinary cells in LVS, and their leakage does not
       move the drop.
     - none
     - none
     - sign-off lvs and ir on the 3.1 layouts
   * - W17
     - The island's leakage was given as 3.5 nW; the ICGx4 LVT alone leaks
       about 4.2 nW tied, and the island about 6.6 nW.
     - low
     - Correct the figure. Taken: ``runs/spares-3.1.rst`` gives the spares'
       leakage from sign-off's power run.
     - power breakdown of the 3.1 power runs
   * - W18
     - The top keeps few cells to spare under 28,000, and the plan does not
       say which count the ceiling applies to.
     - medium
     - State the rule and count by class. Taken: sign-off judges the
       synthesized netlist; we also keep placed cells, spares included, under
       28,000.
     - spare report and sign-off placement on the 3.1 top
   * - W19
     - Passes with an unstated mapping: the reference fix needs three NAND2
       and an island has two.
     - low
     - The third as the OAI21 with one OR input on the tie net. Taken in the
       Mix section.
     - none
   * - W20
     - A spare RVT flop launches about 19 ps later than an LVT register.
     - low
     - Stated in the Mix section's reason for RVT; a fix on a tight path
       budgets for it.
     - none
   * - W21
     - A third synchronizer stage builds from the nearest island, but a third
       reset stage changes counts that the interface gives, and the Gray
       pointers must then grow by a stage too.
     - medium
     - A reset stage comes with a pointer stage and an interface revision.
       Not needed: the one bit over its share was the ingest overflow toggle, a
       data synchronizer whose third flop changes no count of the interface
       (rows X1 to X9).
     - failure-rate table on the 3.1 layouts (``runs/mtbf-1.rst``)
   * - W22
     - The frozen table's ``layers`` can be read as the layers held, which
       makes the table hold exactly what a fix changes.
     - high
     - Settle the meaning from sign-off's description. Taken: the table holds
       M1 with the cells and says how it reads the key.
     - open: no fix exists to run
   * - W23
     - A new V1 near a pin end can put a few nanometres of M1 outside the pin,
       so M1 can change. The Floorplan section said partitions route on M1.
     - medium
     - Fix vias land with their enclosure inside the pin; the bottom routing
       layer is M2. Taken in step 4.
     - open: no fix exists to run
   * - W24
     - The usual ECO round removes fillers and may resize cells, and the
       router moves neighbouring wires and trunks.
     - medium
     - Fillers stay, no cell-changing command runs, unchanged nets are held.
       Taken in step 3.
     - open: no fix exists to run
   * - W25
     - Passes. No fill step and no diode cell exist; resizes are excluded.
     - none
     - none
     - none
   * - W26
     - "A bit under its share gets a third stage" reads backwards.
     - low
     - "A bit whose rate exceeds its share". Taken.
     - none
   * - W27
     - The reset synchronizers' first stage has a constant D, so its window
       and settling constant belong to the asynchronous release, and the
       interface bounds no reset rate.
     - medium
     - Characterize the release, and state an assumed reset rate. Taken in
       the failure-rate study.
     - ``runs/mtbf-1.rst``
   * - W28
     - 3.1 keeps 3.0's RTL, but the remedy for a bit over its share is an RTL
       change.
     - medium
     - The study runs before the spare layout is signed off. Taken: on the 3.0
       layouts it found the overflow toggle over its share, which got its third
       flop in the RTL before the 3.1 layouts, with a review of its own (rows
       X1 to X9).
     - ``runs/mtbf-1.rst``
   * - W29
     - The even split makes each bit's share depend on the number of bits, and
       only the first stage's time counts, which is conservative.
     - low
     - Judge the block's sum against its quarter as well. Taken: the table
       gives both. The study on the 3.0 layouts then showed that with the first
       stage alone no two-flop hop into CORE_CLK can meet any share, and that a
       third stage could not help, so the plan now counts the whole chain, the
       usual estimate; the limit and the split stay.
     - ``runs/mtbf-1.rst``
   * - W30
     - Nothing counts the islands' cells after layout, since spare flops are
       neither dont-touch nor fixed.
     - low
     - A count and position check. Taken: the spare report checks every
       island's mix on the routed layout.
     - spare report on the 3.1 layouts

Release 3.1 overflow synchronizer
---------------------------------

The third flop on the ingest overflow toggle's synchronizer into CORE_CLK was
reviewed on paper with only the specification, the interface and the changed
unit to read, before the 3.1 layouts. T is the core period and P the
``in_clk`` period (P is 3.6 T), E the ``in_clk`` edge that drops a beat, and c1,
c2 the core edges after an event.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - id
     - case and outcome
     - severity
     - fix or reason for none
     - covered by
   * - X1
     - Holds. Each toggle gives exactly one overflow pulse. The status bit is
       set at c4 after E (c5 if the first stage resolves late), one edge later
       than before.
     - none
     - The interface gives three to four core cycles.
     - bench run ``fifos`` (its overflow), sign-off bench 22 of 22
   * - X2
     - Holds. An ``in_rst_n`` pulse with ``in_clk`` running clears the toggle on
       the first ``in_clk`` edge of the reset, and ``ready_q`` can rise no
       earlier than c10 after it, while the cleared toggle reaches its seen
       flop at c4 or c5.
     - none
     - none
     - bench run ``resets``
   * - X3
     - Holds. With ``in_clk`` stopped the toggle keeps its value until the clock
       runs again, and the same margin follows from there.
     - none
     - none
     - bench run ``resets``
   * - X4
     - Holds. A ``core_rst_n`` pulse gives the same edges and also clears the
       status register.
     - none
     - none
     - bench run ``resets``
   * - X5
     - A beat dropped less than about one core cycle (two if late) before
       ``in_rst_n`` falls can now leave the status bit clear, since the reset
       closes the core side's port before the pulse arrives.
     - low
     - Stated in the interface; the sender is already overrunning the FIFO,
       and an earlier drop of the same burst sets the bit.
     - none (a timing window, not run)
   * - X6
     - Holds, and better than before: an ``in_rst_n`` pulse with CORE_CLK
       stopped leaves a stale toggle that arrives after ``ready_q`` is low.
     - none
     - none
     - none
   * - X7
     - Holds. Drops on consecutive ``in_clk`` edges come through as separate
       pulses 3.6 T apart, and the bit is sticky.
     - none
     - none
     - bench run ``fifos``
   * - X8
     - Holds. The interface gave no latency for the bit, the reset counts and
       ``status_ready`` stay.
     - none
     - none
     - none
   * - X9
     - Holds. The new flop is a later stage and a scan flop, and chains do not
       end on a synchronizer's stage. The top's CORE_CLK chain gains one flop.
     - none
     - The resolution time is taken from a routed build with the third flop.
     - ``make scan-convolver``; ``runs/mtbf-1.rst``

Release 3.2 clear mask
----------------------

The reviewer worked nine given cases and nine more of their own through the
interface with the change applied, without the RTL, the model or the bench.
Rows that say "Taken" changed the interface before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - row
     - case and outcome
     - severity
     - change
     - covering test
   * - Y1
     - Zero mask. Holds: every sticky bit clears in the parse cycle and the
       non-sticky outputs stay. The text did not say that an event in the cycle
       of a zero-mask clear is kept.
     - low
     - Taken: the interface says so, as 3.1 did in its RTL.
     - run ``clear_mask`` (zero mask from all five global bits set)
   * - Y2
     - One bit named. Holds: only the named bit clears.
     - none
     - none
     - runs ``clear_mask`` (each global bit alone; lane bits 1 to 6 alone)
       and ``clear_lanes`` (the bits of lanes 0 and 7 alone)
   * - Y3
     - All 21 bits named. Holds, the same as a zero mask.
     - none
     - Taken: the interface says so.
     - run ``clear_mask`` (full mask)
   * - Y4
     - A named bit whose event arrives in the clear's cycle. Holds at the
       register, but a test cannot aim most events at the parse cycle, and the
       text did not say from which edge the outputs are low.
     - low
     - Taken: outputs are low from the first edge after the parse.
     - run ``clear_mask`` (segment dropped by the clear header, named)
   * - Y5
     - An unnamed bit whose event arrives in the clear's cycle. Holds.
     - none
     - none
     - run ``clear_mask`` (segment dropped by the clear header, unnamed)
   * - Y6
     - A clear in the first cycle after the core reset ends. Holds, but no beat
       can be parsed before the fifth ``in_clk`` edge after both resets, so the
       case is the first beat after the reset.
     - low
     - none: the reset section already gives the first accepted beat
     - run ``clear_mask`` (a clear as the first beat after each core reset)
   * - Y7
     - A clear in the first cycle after an IN_CLK reset. Undefined in the text
       for the segment drop that the reset sets.
     - low
     - none: the reset section says that the reset drops an open segment and
       sets the bit, and sticky bits survive it
     - run ``clear_mask`` (a clear as the first beat after the IN_CLK reset)
   * - Y8
     - A clear of a disabled lane's bits. The register clear holds; whether a
       disabled lane can set its bits again after the clear is not stated.
     - medium
     - Not taken: the mask changes no lane behaviour, and the 3.1 rules for a
       disabled lane stand.
     - run ``clear_mask`` (lane 7 disabled after a zero-mask clear, bits stay
       clear to the end)
   * - Y9
     - A clear that meets an underrun in the model's window. Only "either" can
       be expected.
     - medium
     - Taken: the underrun section says the bit is high for at least one cycle
       at or after the underrun.
     - none possible: the model stops on a clear that names a lane within
       its underrun window. The bench compares lane bits only in the final
       word, which could take either value only with the bit left out of the
       run's compare.
   * - Y10
     - The stream-order section said every packet takes effect at the next
       instant, which contradicts a clear at the parse.
     - high
     - Taken: the section excepts the clear, which acts at the parse as in
       every release.
     - every run with a clear
   * - Y11
     - Bits set by beats next to the clear. Undefined in the text.
     - high
     - Taken: beats are parsed one a cycle in stream order and set their bits
       in that cycle.
     - run ``clear_mask`` (packet and sample errors in the beats right before
       and right after a clear, parsed in consecutive cycles)
   * - Y12
     - The segment drop caused by the clear header itself.
     - medium
     - Taken: the drop is kept whatever the mask.
     - run ``clear_mask``
   * - Y13
     - A 3.1 sender that left other fields in [20:0] now gets a partial clear.
     - medium
     - Taken: the interface says so.
     - run ``clear_mask`` (junk above bit 20 with a zero mask and with one bit)
   * - Y14
     - Bits [91:21] are ignored without a report.
     - low
     - Taken: they must be sent as zero.
     - run ``clear_mask``
   * - Y15
     - A controller that read nothing set and sends a zero mask clears all.
     - medium
     - Taken: such a controller sends no clear.
     - none needed: a rule for the controller
   * - Y16
     - ``status_ready`` and the lane enables. Holds.
     - none
     - none
     - every run with a clear
   * - Y17
     - A clear dropped at a full FIFO or lost to a reset.
     - low
     - Taken: it clears nothing.
     - run ``clear_mask`` (zero-mask clears on every beat of an IN_CLK reset
       and on the four edges after it). No run drops a clear at a full FIFO,
       because which beats a full FIFO drops depends on the phase of the two
       clocks.
   * - Y18
     - The sentence under the port table left out the zero mask.
     - low
     - Taken.
     - none

Release 3.2 spare islands
-------------------------

The first 3.2 top came out of its spare stage with 79 islands where the 3.1
top and the integration notes had 80, and its spare report then failed reach
at one register. We counted the grid cells that hold registers on both
placements with the stage's own grid (13 x 19 cells of 20.31 x 17.56 um), read
the stage's reach figure and the spare report, and traced the failing
register. Nothing else was run for these rows.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - row
     - case and outcome
     - severity
     - change
     - covering test
   * - Z1
     - The plan gives an island to each grid cell that holds registers and
       more only where reach demands it, so the count follows the placement.
       3.1 had 80 such cells and 3.2 has 79 (six emptied, five filled).
     - low
     - Taken: the plan says that the count follows the placement and
       promises the reach, not a count.
     - spare report on the routed 3.2 top (``make spares-convolver``)
   * - Z2
     - The clock tree stage moves each lane gate's enable register beside its
       partition's ``core_clk`` pin, after the spare stage. On the first 3.2
       top, lane 4's ended 33.07 um from the nearest island, against the 20 um
       reach; 3.1's came within 19.87 um by chance.
     - high
     - Taken: the spare stage counts that place and one 3 um to its left as
       registers for reach. The 3.2 top has an 80th island there, and its
       farthest register lies 18.63 um from an island.
     - spare report on the routed 3.2 top

Release 3.3 status timing
-------------------------

The testbench of release 3.3 compares the status outputs with the model
through each run. The interface said when beats set and clear sticky bits in
terms of parses, but not from which edge each bit reads high, nor what a
testbench can place from the ports. We added a Status timing section, the
ingest FIFO's size and the parser's stop at a complete instant (Probe bus),
with the edges taken from the RTL, and gave the interface and that change, and
nothing else, to a reviewer who had not worked on the status logic. The
reviewer worked twenty cases through the text (rows U1 to U20), and a second
review of the stopped lane's overflow, with only the interface and that change,
eleven more (rows U21 to U31). Rows that say "Taken" changed the interface
before the bench was changed to follow it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - row
     - case and outcome
     - severity
     - change
     - covering test
   * - U1
     - Bits set by beats, and clears, are timed from the parse, which no port
       shows, and the text gave no latency from the ``in_clk`` edge that
       takes a beat to its parse.
     - high
     - Taken: the interface fixes the order of parses, not their edges, and
       says that a testbench places them by that order and by the status it
       sees. The latency depends on the crossing and the sample periods.
     - every run (parse walk), and runs ``resets``, ``segments`` and
       ``clear_mask`` (bits [2:0] exact on the fourth edge of each IN_CLK
       reset)
   * - U2
     - Underrun, lane overflow and the lane enables are counted from the
       edge that takes an instant, which no port shows.
     - high
     - Taken: instant ``n`` is taken after the parse of the beat that
       completes it and before the parse of the next beat.
     - every run (enable walk), runs ``segments`` and ``clear_mask``
       (underrun windows close 9 edges after the take is seen) and run
       ``fifos`` (overflow windows close C + 20 edges after the lane's jump)
   * - U3
     - A strobe outside slot 0 at the edge of a clear that names bit 0.
     - medium
     - Taken: a strobe belongs to the cycle that ends at the edge that
       samples it, and an event at the clear's edge is kept.
     - runs ``strobe`` and ``clear_mask`` (the strobe error high on the
       edge of each strobe outside slot 0, whatever clear is pending)
   * - U4
     - Trajectory underrun said the edge depends on timing, the new table
       fixed it.
     - medium
     - Taken: the instant depends on timing, the edge for a given instant
       follows the table.
     - none needed
   * - U5
     - "Expires at instant ``n``" could mean the last instant a segment
       covers or the first it does not.
     - medium
     - Taken: the first instant that it does not cover, ``m + 9`` for the
       start segment.
     - runs ``segments`` and ``clear_mask`` (underrun windows from the
       instant ``m + 9 + length`` of the model)
   * - U6
     - A second underrun before the lane is restarted.
     - medium
     - Taken: the instants of later underruns of that lane are not defined
       until the lane restarts. Overflows keep to Lane output, since an
       underrun does not stop the outputs (changed with row U25).
     - run ``segments`` (lane 2's later underruns may rise until 9 edges
       after its restart is seen taken); run ``clear_mask`` (lanes stopped
       after their underrun must show the overflow C + 20 edges after the ninth
       instant behind the stop is seen taken)
   * - U7
     - The ingest overflow row gave a time, not an edge, and left out the
       drop just before an IN_CLK reset.
     - medium
     - Taken: the third or fourth edge, or none before a reset.
     - run ``clear_mask`` (held FIFO: third or fourth edge after the 18th
       beat; bursts: their window closes on the fourth edge after the last
       beat)
   * - U8
     - A beat that arrives just after a read may be dropped, with no bound,
       and its effect on the overflow bit was not given.
     - high
     - Taken: within the first three ``in_clk`` edges after the read, and
       every dropped beat sets the overflow bit.
     - run ``clear_mask`` (no rise before the third edge after the 18th
       beat behind the held instant, high from the fourth)
   * - U9
     - "At least every nine core cycles" is one cycle too many.
     - low
     - Taken: at most eight core cycles apart.
     - run ``clear_mask`` (strobe on every edge, each checked on its edge)
   * - U10
     - When requests meet said outputs are unchanged after a strobe outside
       slot 0, which fails once held instants overflow the FIFO.
     - medium
     - Taken.
     - run ``clear_mask``
   * - U11
     - A segment whose header is still in the FIFO at an IN_CLK reset.
     - medium
     - Taken: a segment is open from its header's parse to its last beat's,
       and one still in the FIFO is lost without status.
     - runs ``resets``, ``segments`` and ``clear_mask`` (an open segment's
       drop on the fourth edge); no run resets with a header still in the
       FIFO
   * - U12
     - ``status_ready`` edges around an IN_CLK reset were not given.
     - medium
     - Taken: it falls from the third edge after either reset falls and
       rises from the fifth after the later release.
     - every run (``status_ready`` on every edge: low from the third edge
       after a reset falls, high from the fifth after the later release),
       with IN_CLK resets in runs ``resets``, ``segments`` and ``clear_mask``
   * - U13
     - A reset that falls near a clock edge can move the counts by one.
     - medium
     - Taken: the 100 ps rule of the releases holds for the falls too.
     - every run: resets change on falling core edges, half a core period
       from a rising one
   * - U14
     - Resets said a reset is applied at once, while the status outputs
       follow it from the third edge.
     - medium
     - Taken: the status outputs are the exception.
     - runs ``resets``, ``delays`` and ``clear_mask`` (sticky bits low from
       the third edge of each core reset, enables low at once)
   * - U15
     - Events at the first two edges after a core reset falls, and beats
       refused during a reset.
     - low
     - Taken: at those edges the bits still follow their events, and a
       refused beat sets no status.
     - run ``resets`` (beats refused during each reset leave the status
       as it was); no run places an event on the first two edges of a core
       reset
   * - U16
     - A lane disabled while its output FIFO is full.
     - medium
     - Taken: its output for ``n - 1`` is still written, and its overflow
       may or may not be set.
     - run ``restart`` (lane 0's last overflow may rise until C + 20 edges after
       the instant before the disable is seen taken, and is left out of the
       final word)
   * - U17
     - A segment dropped for want of queue room was not in the table.
     - medium
     - Taken: a row, and the note that room can depend on timing.
     - run ``segments``
   * - U18
     - After an empty period, beats behind the last instant of a burst may
       wait, a clear among them.
     - medium
     - Taken: When requests meet says so.
     - none: no run sends a clear behind the last instant of a burst after
       an empty period
   * - U19
     - A clear next to an event set by a beat. Settled by stream order.
     - none
     - none
     - run ``clear_mask`` (row Y11)
   * - U20
     - An instant lost to an IN_CLK reset and its number.
     - low
     - Taken: it gets no number.
     - run ``resets``
   * - U21
     - A stopped lane's overflow counted from the ninth output written after
       the last clock edge, which no port shows.
     - low
     - Taken: counted from ``m``, the last instant delivered or a later
       enable; the lane drops instant ``m + 9`` at the latest.
     - runs ``fifos`` and ``clear_mask``
   * - U22
     - The bound was loose by up to four instants with a half-full FIFO.
     - low
     - Taken with U21.
     - as U21
   * - U23
     - The bound was loose by seven instants with a full FIFO.
     - medium
     - Taken with U21.
     - as U21
   * - U24
     - No earliest drop was given, so an early overflow passed.
     - low
     - Taken: no output before ``m + 8`` is dropped, and ``m + 8`` only
       before the read of ``m`` crosses.
     - as U21
   * - U25
     - "Keeps to Lane output" was vague about the table row.
     - low
     - Taken.
     - run ``clear_mask`` (clock stops after underruns)
   * - U26
     - A lane disabled and enabled again while its clock is stopped starts
       its FIFO empty, so a count from the last edge predicted the drop too
       early.
     - high
     - Taken: ``m`` is the instant of a later enable.
     - none: no run enables a lane while its clock is stopped
   * - U27
     - ``lane_rst_n<k>`` pulsed while the clock is stopped: whether outputs
       written after the reset are dropped for it or fill the FIFO.
     - high
     - Taken: they fill the FIFO and set the bit as Lane output gives.
     - none: no run resets a lane while its clock is stopped and counts the
       overflow
   * - U28
     - The output before a disable may or may not set the bit (row U16),
       while the new text said every drop sets it.
     - low
     - Taken: that output is the exception.
     - run ``restart``
   * - U29
     - A clear of the bit while the lane drops every output may show no low
       cycle.
     - low
     - Taken.
     - run ``clear_mask``
   * - U30
     - After the clock starts again, which output is the last dropped.
     - low
     - Taken: it depends on timing.
     - run ``fifos`` (the bench resynchronizes on the kept outputs)
   * - U31
     - The table places the bit from a take, which a testbench cannot
       place.
     - medium
     - Taken: a testbench checks it from the (C + 20)th edge after a later
       take that it can place.
     - runs ``fifos`` and ``clear_mask``

Release 3.4 resets with a clock stopped
---------------------------------------

Release 3.3 was found at its ports to mishandle resets taken while CORE_CLK was
stopped, and to leave the lane ports open for a moment at a core reset. The
plain flops behind a reset synchronizer have no reset, so with the clock
stopped they kept their released value and the core ran its first two edges
after the restart on its old or power-up state. The rows below give each
cause, what release 3.4 does about it and where it is seen.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - row
     - case and outcome
     - severity
     - resolution
     - seen in
   * - V1
     - ``core_rst_n`` falls in traffic: ``lane_valid<k>`` stayed high until
       the next core edge, and for the whole reset with CORE_CLK stopped,
       since the lane's output enable had only a synchronous reset.
     - high
     - The output enable is cleared at once by the pin.
     - run ``restart``
   * - V2
     - A core reset with CORE_CLK stopped, released before the restart: the
       sequencer, parser and lane control ran two edges on their old state,
       so a lane enabled before the reset showed as enabled again, and the
       history checks fired.
     - high
     - The core reset's plain flops are cleared at once by the pin, since
       the core reset clears every core register.
     - run ``restart``
   * - V3
     - Power-up with CORE_CLK idle through the reset: the gates of disabled
       lanes opened on the first core edge for some power-up states.
     - high
     - As V2.
     - run ``restart``; ``make pin-check``
   * - V4
     - An IN_CLK reset with CORE_CLK stopped: the core read two old beats
       after the restart, its read side was held for two core cycles only,
       and the IN_CLK side, waiting for a read pointer of 0, could miss it
       and then count the FIFO full for ever.
     - high
     - A stale flag on the IN_CLK side, set by every probe-side reset, shuts
       the core's FIFO reads and the parser off and holds the read side
       until a handshake with the core completes (plan, Ingest and parser).
     - run ``restart``
   * - V5
     - The history latency checks read ``$past`` into edges before a reset
       took effect, or before the first edge.
     - medium
     - They judge only edges whose whole history is out of reset.
     - run ``restart``
   * - V6
     - The same cause in the lane's reset chains: with ``lane_clk`` stopped
       through a ``lane_rst_n`` pulse, the LANE_CLK side runs two edges on its
       old state after the restart.
     - low
     - Left as it is: the port is closed by every stage, those edges only
       pop entries that the reset then discards, and the write side waits
       for a sample of the read side's first plain flop before it trusts
       the read pointer.
     - reasoning only (plan, Clocks, modes and resets)
   * - V7
     - The stale flag is read by the core without a synchronizer. If
       CORE_CLK restarts within three core edges before the flag rises (the
       third ``in_clk`` edge after an IN_CLK reset), the flag can change
       under a running parser.
     - low
     - Open, listed in the README.
     - reasoning only
   * - V8
     - The comment in ``reset_sync`` said that both QN outputs were low in
       reset, and the sign-off crossing waiver named ``in_rst_n`` as a
       source of the lane enable and gate registers.
     - low
     - Comment corrected; each waiver lists exactly what its pin clears at
       once.
     - ``signoff/convolver-3.4.toml``
   * - V9
     - Row U15 let the sticky bits follow their events at the first two edges
       after a core reset falls. With the core reset cleared at once, the
       bits clear from the first edge.
     - low
     - Taken: Status timing gives the first edge.
     - runs ``resets``, ``delays``, ``clear_mask`` and ``restart``
