Bench of release 3.3
====================

Release 3.3 changes the top's testbench and its cases, not the RTL. The bench
takes its three clock periods from plusargs, with the speed grade as one named
setting, and compares the status outputs with the model at every core edge of
every run, where release 3.2 compared bits [4:0] at its status checks and the
whole word only at the end. ``clear_lanes`` is merged into ``clear_mask``,
which gains cases for review rows Y9 and Y17, and the top's twelfth run is the
workload at the grade. After the interface gained its Status timing section
(review rows U1 to U20), the bench checks every edge that it can place from
its own ports exactly, and closes the remaining windows from the takes that it
sees.

Clocks
------

The bench reads ``+period_ns``, ``+in_period_ns`` and ``+lane_period_ns``, with
the specification's periods as defaults (0.9042, 3.255 and 8.138 ns).
``+clocks=grade`` sets all three to the grade's (0.822, 2.9593 and 7.3982 ns)
and overrides the three plusargs, because sign-off appends
``+period_ns=0.9042`` to every run. The power run's ``+period_ns=0.822``
still works alone, since the first of two equal plusargs is the one read. Each
clock places its edges on the nearest picosecond of an exact femtosecond
count, so that the grade's periods keep their fractions. At the
specification's periods every edge falls where it did in 3.2, and every log of
the twelve 3.2 runs is unchanged but for the new lines. Each lane clock keeps
its phase of 0.4 + 1.013 k ns, and the watchdog takes the run's IN_CLK period.

Every run prints its clocks first. A run at the grade prints ``FIGURE
lane_msps_grade`` in place of ``FIGURE lane_msps``, so sign-off's
``bench_lane_msps`` still comes from the workload at the specification's
clocks (122.88 Msps), and ``bench_lane_msps_grade`` is 135.168 Msps.

The status trace
----------------

``tests/gen_cases.py`` writes ``tests/cases/status/<run>.hex`` for every run,
from the model and the generator's own knowledge of the stream. Its entries,
in stimulus row order, are these (the layout is in ``tests/cases/README.rst``):

- every beat that changes the sample error, packet error or segment dropped
  bit, and every clear-status packet, with those three bits after its parse and
  the bits that a clear names,
- the lane enables from each instant that changes them, at the row of the beat
  that completes the instant,
- each core reset, and each IN_CLK reset with the three bits that it leaves,
- the beat that a held ingest FIFO drops first,
- windows for the ingest overflow, underrun and lane overflow bits, each with
  a close that says when the bit may no longer rise and whether it must have
  been high.

The strobe error has no entries. The bench places every strobe itself and
knows which ones fall outside slot 0.

The bench checks at every falling core edge from the third edge of the
power-up reset on. The parse-ordered bits and the lane enables walk their
entries in order, and the timed bits fall only at a core reset or once a clear
that names them has been taken, as ``tests/cases/README.rst`` gives. The
release 3.2 status checks and the final word stay, and a new event compares
the whole sticky word at one point of a run.

Status timing in the bench
--------------------------

The bench counts rising core edges after an event by their times, so an edge
at the time of the event does not count. Both resets now change on a falling
core edge, half a core period from a rising one (411 ps at the grade) and
well before the next rising ``in_clk`` edge, which keeps the counts of Status
timing and of the releases fixed (review row U13). The rows of the stimulus are sampled on
the same ``in_clk`` edges as before, so no case file changed for this.

These checks are exact. Each follows from one sentence of ``interface.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - output
     - check
     - interface
   * - ``status_strobe_error``
     - high on the edge that samples each strobe that the bench drives
       outside slot 0, and rises on no other edge, so a strobe in slot 0 must
       leave it low
     - Status timing: "the edge that samples the strobe"
   * - ``status_segment_dropped`` at an IN_CLK reset
     - bits [2:0] keep their value through the third edge after ``in_rst_n``
       falls and show the entry's bits from the fourth. Every earlier parse
       entry must have been shown, since each run pauses before the reset.
     - Status timing: "the fourth edge after the fall"; Resets: a segment is
       open from the parse of its header to that of its last payload beat
   * - sticky bits at a core reset
     - all low from the third edge after ``core_rst_n`` falls, for as long
       as it is held. The walks go on at the first two edges.
     - Status timing: "clears every sticky bit from the third edge"
   * - ``status_lane_enabled`` at a core reset
     - low at every falling edge after ``core_rst_n`` falls
     - Status timing: "falls at once"
   * - ``status_ready``
     - on every edge from the third of the power-up reset: as before the
       fall on the first two edges after either reset falls, low from the
       third, low up to the fourth edge after the later release and high
       from the fifth
     - Status timing, last paragraph
   * - ``status_ingest_overflow`` at a held FIFO
     - low through the second edge after the ``in_clk`` edge that takes the
       18th beat behind the held instant, and high from the fourth
     - Probe bus: the FIFO holds 17 beats, the parser stops at its complete
       instant, and no instant is taken while strobes come at most eight
       cycles apart; Status timing: "the third or fourth edge"

The held case in ``clear_mask`` now sends seven fillers behind the last
instant of the traffic before the strobes start. The core then takes that
instant even after an empty period (When requests meet), so the held instant
is the next one and the 18th beat behind it is known. Without them, whether
the traffic's last instant was still waiting depended on timing.

The other windows close on what the bench sees. An instant is taken after the
parse of the beat that completes it and before the parse of the next beat, and
the enables of instant ``n`` show from the edge that takes it. So the bench
knows that the instant completed at row ``r`` was taken, at the latest on the
current edge, once the parse walk shows an entry of a later row, the enable
walk an entry of row ``r`` or later, or a witness lane delivers its output of
that instant or a later one.

.. list-table::
   :header-rows: 1
   :widths: 22 24 24 30

   * - bit and case
     - may rise from
     - closes
     - why
   * - ``status_underrun[k]``, first underrun after a start (``segments``,
       ``clear_mask``)
     - the ``in_clk`` edge that takes the beat completing the instant of the
       underrun
     - 9 edges after the take is seen, and must have been high by then
     - the ninth edge after the take; the bit is high for a cycle at least,
       before a clear or after it (Trajectory underrun)
   * - ``status_underrun[k]``, later underruns before a restart
       (``segments``)
     - the row at which a late segment takes over
     - 9 edges after the restart's instant is seen taken, with no must
     - row U6: their instants are not defined until the lane restarts
   * - ``status_lane_overflow[k]``, clock stop with kept outputs (``fifos``)
     - the clock stop
     - 15 edges after the lane's kept outputs end in a jump past the dropped
       ones, and must have been high by then
     - each dropped output sets the bit on the 15th edge after its take, and
       it was taken before the first output after the jump was delivered
   * - ``status_ingest_overflow``, bursts (``clear_mask``)
     - the first beat of the burst
     - the fourth edge after the ``in_clk`` edge of its last beat, and must
       have been high by then
     - the burst outruns the 17 beats and one instant a period, and every
       drop shows on the third or fourth edge (Probe bus, Status timing)
   * - ``status_ingest_overflow``, the burst that ends ``fifos``
     - its first beat
     - the end of the run, must
     - as above
   * - ``status_lane_overflow[k]``, the other clock stops (``clear_mask``)
     - the clock stop
     - 15 edges after the ninth instant completed after the stop is seen
       taken, and must have been high by then
     - Lane output: the lane drops its ninth output written after the last
       ``lane_clk<k>`` edge at the latest, underrun or not, and the drop
       shows on the 15th edge after its instant's take
   * - ``status_lane_overflow[k]``, the same clock stops
     - the clock stop
     - 15 edges after the last instant before the clock starts again is seen
       taken, with no must
     - each drop is the output of an instant, and no instant follows until
       the FIFO has drained
   * - ``status_lane_overflow[0]``, the disabled lane (``restart``)
     - the row that completes the instant before the disable
     - 15 edges after that instant is seen taken, with no must, and the final
       word leaves the bit out
     - Lane enable: the FIFO is empty at the stop, so only the output of that
       instant can find it full, and its bit may or may not be set (row U16)

Which beats a full ingest FIFO drops depends on when the core reads, so the
bursts keep their windows. Inside a window a bit may rise and fall any number
of times.

The clock stops of ``clear_mask`` all come after an underrun of their lane
but one, and most have no witness lane, so the case itself shows the takes.
Each stop toggles the packet error, a set and a clear in consecutive beats,
right behind the ninth instant that completes after the stop and again behind
the last instant, and its lanes' clocks start eight idle cycles later. The
parse walk sees each toggle a few cycles after the instant before it was
taken. We count the instants from the row after the stop, since the clock's
last falling edge can come up to half a lane period after the stop, later
than the ``in_clk`` edge that takes the beat of the stop's own row.

A dropped output finds the FIFO full only while the clock is stopped, and the
interface gives no bound from a take to the write of its output but the 15
edges to the status. So the bench fails a run in which a lane's clock starts
again before the must window of its stop has closed, and the ninth output is
then known to have been written, and dropped, with the clock stopped. In our
runs the close comes 34 to 68 core edges before the start at both clock
settings.

New cases
---------

``clear_lanes`` runs after a core reset at the end of ``clear_mask``, where the
3.2 run's final word is compared as a whole first. The merged run also holds
these cases:

- Y17, other half: strobe mode 6 puts a strobe on every core edge, so the next
  slot 0 never comes and the sequencer takes no instant. The parser stops at
  the complete instant that follows, and the ingest FIFO keeps 17 beats. A
  clear that names all 21 bits follows 25 fillers that write the enables
  again. It is dropped for certain, the three parse-ordered bits and the
  strobe error stay set, and the ingest overflow rises on the third or fourth
  edge after the 18th filler.
- Y9: clears that name lane 3's and lane 4's underrun bits one and two
  instants after their underruns. The model now marks such a bit as either
  value (``underrun_either``) where it stopped before. The bit must be high
  for one edge at least inside its window, and a clear after the window
  leaves it low. Both outcomes occur: lane 3's bit rises after its clear and
  stays, lane 4's rises and falls at its clear, at both clock settings.
- All 21 bits set, then each cleared alone while those cleared after it are
  still set, in mask order and then in reverse.

Counts
------

Outputs are the lane outputs compared equal, the sum of ``matched``. For 3.2
the status comparisons are the status checks applied and the final word. In
3.3 they add the core edges at which the whole word was compared. The 3.2
bench had no grade setting, so its grade figures come from a scratch copy with
the grade's periods written in, run with ``+period_ns=0.822``. All figures come
from our simulator runs of each run, on four threads, at db07e98 for 3.2 and
at 57e863d for 3.3.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - run
     - outputs, 3.2 / 3.3
     - status, 3.2
     - status, 3.3
     - outputs at the grade, 3.2 / 3.3
     - status at the grade, 3.2
     - status at the grade, 3.3
   * - workload
     - 10,640 / 10,640
     - 1
     - 13,114
     - 10,640 / 10,640
     - 1
     - 13,115
   * - disabled
     - 1,028 / 1,028
     - 1
     - 5,231
     - 1,028 / 1,028
     - 1
     - 5,231
   * - resets
     - 11,756 / 11,756
     - 6
     - 18,482
     - 11,733 / 11,756
     - 6
     - 18,483
   * - delays
     - 3,920 / 3,920
     - 1
     - 13,010
     - 3,920 / 3,920
     - 1
     - 13,011
   * - segments
     - 4,843 / 4,843
     - 15
     - 17,992
     - 4,843 / 4,843
     - 15
     - 17,993
   * - enables
     - 2,785 / 2,785
     - 1
     - 8,935
     - 2,782 / 2,784
     - 1
     - 8,936
   * - strobe
     - 640 / 640
     - 9
     - 5,206
     - 640 / 640
     - 9
     - 5,207
   * - fifos
     - 5,998 / 5,998
     - 1
     - 11,606
     - 5,998 / 6,006
     - 1
     - 11,607
   * - full
     - 608 / 608
     - 1
     - 3,866
     - 608 / 608
     - 1
     - 3,867
   * - restart
     - 3,009 / 3,009
     - 1
     - 12,798
     - 3,009 / 3,009
     - 1
     - 12,799
   * - clear_mask
     - 2,525 / 7,214
     - 53
     - 33,047
     - 2,526 / 7,215
     - 53
     - 33,049
   * - clear_lanes
     - 214 / merged
     - 1
     - merged
     - 214 / merged
     - 1
     - merged

The twelfth run of 3.3, the workload at the grade, is the workload row's grade
columns. The grade figures of ``resets``, ``enables`` and ``fifos`` differ
between the two benches because the scratch copy rounds IN_CLK to 2.959 ns and
the lane clocks to 7.398 ns, which moves the clock phases at the resyncs.

The bench that follows Status timing prints three more counts: the exact
checks that applied (strobes outside slot 0, IN_CLK resets and the held
drop), the windows closed on a take, and the edges at which it compared
``status_ready``. The status comparisons now start on the third edge of the
power-up reset, two edges earlier than before. All figures come from our
simulator runs on four threads, at the specification's clocks and at the
grade, of the cases at f25ee90 (``build/fin`` and ``build/fing``). The exact
checks and the take closes are the same at both settings, and no window was
left open to the end of a run.

.. list-table::
   :header-rows: 1
   :widths: 16 18 20 12 12 22

   * - run
     - outputs, specification / grade
     - status, specification / grade
     - exact checks
     - closed on a take
     - ``status_ready``, specification / grade
   * - workload
     - 10,640 / 10,640
     - 13,116 / 13,117
     - 0
     - 0
     - 13,114 / 13,115
   * - disabled
     - 1,028 / 1,028
     - 5,233 / 5,233
     - 0
     - 0
     - 5,231 / 5,231
   * - resets
     - 11,756 / 11,756
     - 18,496 / 18,497
     - 1
     - 0
     - 18,481 / 18,482
   * - delays
     - 3,920 / 3,920
     - 13,016 / 13,017
     - 0
     - 0
     - 13,012 / 13,013
   * - segments
     - 4,843 / 4,843
     - 17,994 / 17,995
     - 1
     - 2
     - 17,976 / 17,977
   * - enables
     - 2,785 / 2,784
     - 8,937 / 8,938
     - 0
     - 0
     - 8,935 / 8,936
   * - strobe
     - 640 / 640
     - 5,208 / 5,209
     - 4
     - 0
     - 5,198 / 5,199
   * - fifos
     - 5,998 / 6,006
     - 11,608 / 11,609
     - 0
     - 24
     - 11,606 / 11,607
   * - full
     - 608 / 608
     - 3,868 / 3,869
     - 0
     - 0
     - 3,866 / 3,867
   * - restart
     - 3,009 / 3,009
     - 12,800 / 12,801
     - 0
     - 0
     - 12,798 / 12,799
   * - clear_mask
     - 7,214 / 7,215
     - 33,086 / 33,088
     - 203
     - 14
     - 32,972 / 32,974

With every overflow window closed on a take, at 96084fb (``build/new/spec``
and ``build/new/grade``), ``restart`` closes one window on a take where it
closed none, and its other figures stay. ``clear_mask`` compares 7,102 / 7,103
outputs and 33,604 / 33,607 status words, applies the same 203 exact checks,
closes 38 windows on a take where it closed 14, and compares ``status_ready``
at 33,490 / 33,493 edges. The other nine runs print the same figures as
before.

Faults that the status compare catches
--------------------------------------

We put four faults into a scratch copy of ``convolver.sv`` in the build
folder, between the parser and the status registers, and ran the 3.2 bench
with its twelve cases and the 3.3 bench with its eleven runs at the
specification's clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - fault
     - 3.2 bench
     - 3.3 bench
   * - mask bit 6 (underrun of lane 1) also clears the overflow of lane 1
     - 12 of 12 pass
     - ``clear_mask`` fails: ``word bit 17 fell with no clear that names it``
   * - mask bit 15 (overflow of lane 2) also clears the underrun of lane 2
     - 12 of 12 pass
     - ``clear_mask`` fails: ``word bit 10 fell with no clear that names it``
   * - an underrun sets the lane's overflow bit too
     - 12 of 12 pass
     - ``segments`` and ``clear_mask`` fail, ``segments`` first with ``word
       bit 18 rose outside its windows``
   * - the lane enables read as zero in the cycle of each clear
     - 12 of 12 pass
     - ``strobe``, ``segments`` and ``clear_mask`` fail: ``lane enables 00,
       expected 11``

A fifth fault, mask bit 13 (overflow of lane 0) also clearing the underrun of
lane 0, fails ``clear_mask`` on both benches.

A wrong trace fails the run too. ``tests/cases/status_trace_bad/strobe.hex``
is the strobe run's trace with the clear at row 369 leaving the strobe error
out of its mask, and ``make test-status-trace-bad`` must see::

    ERROR 1235.137 ns cycle 379 status: word bit 4 fell with no clear that names it

Faults that the exact checks catch
----------------------------------

Three more faults went into scratch copies of ``convolver.sv`` in the build
folder (``build/faults``), each between a block and the status registers or
the ``status_ready`` port. We ran the bench of b9a9b6f with its cases, and the
new bench with the new cases, each on all eleven runs at the specification's
clocks.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - fault
     - bench of b9a9b6f
     - new bench
   * - the strobe error reaches the status one edge late
     - 11 of 11 pass
     - ``strobe`` and ``clear_mask`` fail: ``status_strobe_error low on core
       edge 906, which sampled a strobe outside slot 0``
   * - ``status_ready`` rises one edge early (ORed with a copy that comes
       from reset synchronizers one flop shorter)
     - 11 of 11 pass
     - all eleven fail: ``status_ready 1, expected 0 (4 edges after the
       later release)``
   * - a segment dropped while the ingest side is in reset reaches the
       status one edge late
     - 11 of 11 pass
     - ``resets``, ``segments`` and ``clear_mask`` fail: ``bits [2:0] 000 on
       edge 4 after the IN_CLK reset fell, expected 100``

Faults on a stopped lane's overflow
-----------------------------------

Seven scratch copies of the RTL in ``build/faults`` change only the wiring of
``lane_overflow`` from the lane control to the status block in
``convolver.sv``. One passes the bits of lanes 0 to 3 alone, and the others
delay all eight bits by 16 to 96 core cycles, through registers that a core
reset clears. We ran the bench of 4303790 with its cases and the bench of
96084fb with its cases, each on all eleven runs at the specification's clocks,
and the faults of 16 and 48 cycles at the grade too.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - fault
     - bench of 4303790
     - bench of 96084fb
   * - lanes 0 to 3 only
     - ``fifos`` and ``clear_mask`` fail
     - ``fifos`` and ``clear_mask`` fail: ``word bit 23 never high in its
       window from row 3386 to 15 edges after the instant of row 3407 was
       seen taken``
   * - 16 or 32 cycles late
     - 11 of 11 pass, also at the grade
     - ``restart`` fails: ``word bit 16 rose outside its windows``, also at
       the grade
   * - 48 cycles late
     - 11 of 11 pass, also at the grade
     - ``restart`` and ``clear_mask`` fail, the latter on lane 7's first
       stop, also at the grade
   * - 64 or 80 cycles late
     - ``restart`` fails
     - ``restart`` and ``clear_mask`` fail
   * - 96 cycles late
     - ``restart`` and ``clear_mask`` fail
     - ``restart`` and ``clear_mask`` fail

The bench of 4303790 already saw a lost bit, since its ``clear_mask`` windows
had a must. A late bit passed it while the bit still rose before the close of
8 rows after the clock started again, which in these runs held up to 48
cycles in ``restart`` and 80 in ``clear_mask``. The windows on takes fail
``restart`` from 16 cycles and ``clear_mask`` from 48.

Wiring faults of the clear mask
-------------------------------

``tests/clear_faults.py`` now replays the merged run with the whole sticky word
compared after every set, clear and reset, leaving out the underrun bits that
the model holds open. ``--final-only`` keeps the compares of 3.2, the status
checks and the final word. ``make clear-faults`` passes only when every swap of
two lane bits and every mask bit that clears a lane bit besides its own is
seen, and ``make test-clear-faults-bad`` must fail with ``--final-only``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - fault
     - 3.2 runs, 3.2 compares
     - merged run, 3.2 compares
     - merged run, through the run
   * - two lane bits swapped, unseen
     - 0 of 120
     - 120 of 120
     - 0 of 120
   * - a lane bit cleared besides, unseen
     - 285 of 320
     - 320 of 320
     - 0 of 320
   * - any two of the 21 bits swapped, seen
     - 210 of 210
     - 90 of 210
     - 210 of 210
   * - a bit that clears another as well, seen
     - 135 of 420
     - 100 of 420
     - 420 of 420
   * - four field wirings and five zero-test faults, seen
     - 9 of 9
     - 3 of 9
     - 9 of 9

The first column is ``runs/mutants-3.2.rst``. The merged run with the 3.2
compares sees less than the two 3.2 runs did, since it ends with every sticky
bit cleared.

Mutants and coverage
--------------------

Both runs used the 3.3 design files through scratch copies of the 3.2 and 3.1
sign-off configurations, with ``--only design,bench,mutants,coverage`` and six
jobs. We ran both again on the bench that follows Status timing, now with
``signoff/convolver-3.3.toml`` and ``signoff/lane-3.3.toml``, into the same
folders, and once more at 96084fb, with the overflow windows on takes. The
figures below are from that last pair of runs.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - check
     - bar
     - top (``build/signoff/mut-top``)
     - lane (``build/signoff/mut-lane``)
   * - bench
     - every run passes
     - 12 of 12
     - 11 of 11
   * - mutants, all draw
     - top 28, lane 29 of 30
     - 28 of 30, 1 proved equivalent
     - 29 of 30
   * - mutants, control draw
     - top 19, lane 20 of 20
     - 19 of 20, 1 proved equivalent
     - 20 of 20
   * - lines
     - 100%
     - 650 of 650
     - 261 of 261
   * - branches
     - 100%
     - 232 of 232
     - 88 of 88
   * - ``rtl_simulation_s``
     - below 40 s
     - 18.1 s
     - 14.5 s

The runs at 96084fb took 25 and 23 minutes, one after the other. The figures
are those of the runs before, but ``rtl_simulation_s``, which was 17.4 and
16.5 s then. The survivors are those of the releases before, and their
arguments stand.
None of them touches the status path, so the exact checks could not catch
them:

- Top 4, ``close_count_q[1]`` inverted at the subtractor's input: equivalent,
  since the count is loaded only with 0 or 12 and still takes twelve non-zero
  steps (``runs/mutants-2.0.rst``).
- Top 21, lane 7's reset write of ``index[0]`` writing 1: equivalent, since
  ``index[0]`` is read only while ``busy[0]`` is high, which rises only at an
  instant start that writes it on the same edge (``runs/mutants-2.0.rst``).
- Top 105, ``lane_enable[7]`` stuck at 1 in lane 7's gate enable: no port
  shows the open gate, and the partition clock pin check catches it
  (``runs/mutants-3.2.rst``).
- Lane 7, the first stage of ``lane_reset_core_sync`` clocked on the falling
  edge: a lane reset release then reaches the write side up to one edge early,
  which the specification leaves to timing (``runs/mutants-2.0.rst``).

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 50 32 18

   * - run
     - result
     - time
   * - our simulator runs of the twelve 3.2 runs on the 3.2 bench, at both
       clock settings (``build/base``)
     - pass, 24 of 24
     - 20 s of wall time for each setting
   * - our simulator runs of the eleven 3.3 runs at both settings, at 57e863d
       (``build/s7``)
     - pass, 22 of 22
     - 20 and 18 s
   * - lock, design and bench, top and lane, 3.3 design files
       (``build/signoff/bench-top``, ``build/signoff/bench-lane``)
     - pass, 12 and 11 runs, ``rtl_simulation_s`` 15.1 and 12.0 s
     - 42 and 48 s
   * - design, bench, mutants and coverage, top and lane (as above)
     - pass
     - 7 min 44 s and 4 min 4 s
   * - the faults above (``build/faults``)
     - as in the table
     - 2 min
   * - ``make test-status-trace-bad``, ``make clear-faults``,
       ``make test-clear-faults-bad``, ``make test-model``
     - as expected, 70 model tests pass
     - 1 s each
   * - ``python3 tests/gen_cases.py``
     - the eight locked runs come out byte-identical
     - 3 s

   * - our simulator runs of the eleven runs at both settings on the bench
       that follows Status timing, at f25ee90 (``build/fin``, ``build/fing``)
     - pass, 22 of 22
     - 12 and 11 s
   * - the three faults of the exact checks on both benches
       (``build/faults``)
     - as in the table
     - 1 min
   * - design, bench, mutants and coverage, top and lane, on that bench
       (``build/signoff/mut-top``, ``build/signoff/mut-lane``)
     - pass, figures as above
     - 26 and 23 min
   * - design, bench and gate-level runs of the top, on the routed top and
       lane of the development build (``build/signoff/gs-top``)
     - pass, 24 of 24: all twelve runs on the synthesized and the final
       netlist, from three random starts and from all ones
     - 20 min
   * - lock, top and lane
     - pass
     - 1 s
   * - ``make test-status-trace-bad``, ``make clear-faults``,
       ``make test-clear-faults-bad``, ``make test-model`` and
       ``python3 tests/gen_cases.py`` on that bench
     - as expected; the generator writes ``tests/cases`` again unchanged
     - 10 s

   * - our simulator runs of the eleven runs at both settings, bench and
       cases at 96084fb (``build/new/spec``, ``build/new/grade``)
     - pass, 22 of 22
     - 10 s for each setting
   * - the bench of 4303790 with its cases, the same runs at the
       specification's clocks (``build/base/spec``)
     - pass, 11 of 11
     - 11 s
   * - the seven overflow faults on both benches, and two of them at the
       grade (``build/faults``)
     - as in the table
     - 3 min
   * - design, bench, mutants and coverage, top and lane, at 96084fb
       (``build/signoff/mut-top``, ``build/signoff/mut-lane``)
     - pass, figures as above
     - 25 and 23 min
   * - lock, ``make test-status-trace-bad``, ``make clear-faults``,
       ``make test-clear-faults-bad``, ``make test-model`` and
       ``python3 tests/gen_cases.py`` at 96084fb
     - as expected; the generator writes ``tests/cases`` again unchanged, and
       only ``clear_mask`` and the traces of ``clear_mask`` and ``restart``
       differ from 4303790
     - 10 s

   * - ``make gating``, ``make test-gating-bad``, ``make pin-check`` (all
       twelve runs of ``convolver-3.3.json``) and
       ``make test-pin-check-bad``, which include the bench, on the RTL
     - as expected
     - 25 s together

The bench now moves each reset's fall and release to the next falling core
edge, up to a core period later than before, and the checks that include it
pass with that. Not run: their netlist forms (``gating-netlist``,
``pin-check-netlist`` and its four-state form).

At 96084fb we did not run the gating and pin checks, the gate-level runs or
the whole sign-off again. The bench changed only at a lane clock start, and
the cases of ``clear_mask`` and ``restart`` only in their stimulus, events
and traces.

Against the interface of the release
------------------------------------

Two points that the section above left open were settled in the interface
before the release (review rows U21 to U31). The output of the instant
before a disable may or may not set the overflow bit, also when it is the
ninth after a stop, as the window of ``restart`` has it. And after a stopped
clock starts again, which output is the last one dropped depends on timing,
which our cases avoid by sending no instant for 30 cycles.

The same change counts a stopped lane's overflow from ``m``, the last instant
whose output the lane delivered before its clock stopped: the lane drops
instant ``m + 9`` at the latest and nothing before ``m + 8``. The bench of
the release closes its must windows 15 edges after the ninth instant taken
behind the stop, which equals ``m + 9`` only when the FIFO is empty at the
stop. With outputs waiting there, the bench lets the first drop come up to
that many instants later than the interface allows, and it does not fail a
drop before ``m + 8``. A bench that counts from ``m`` was written after the
release run had started, and is not part of release 3.3.

Compile time
------------

The bench that followed Status timing made the simulator write one C++ file
of 6.3 MB from the window logic, whose loops over the status bits, the window
slots and the lanes it unrolled. Sign-off's design and bench step then took
654 s, with 10 min 31 s in the C++ build, where release 3.2's whole bench took
about 2 minutes. At 3bd8291 those loops take their bounds from variables, and
the step takes 37 s (5.4 s of conversion, 18 s of C++ build on four jobs).
Every top run prints the same log as before the change but for the
simulator's closing lines. These times come from sign-off's design and bench
step at 70013c6 and at 3bd8291, on a shared machine.

Weaknesses
----------

- A clear that names a timed bit gives it leave to fall until the parse
  pointer shows the clear parsed. A clear that changes none of the three
  parse-ordered bits leaves the pointer behind, so a late false fall of such a
  bit passes until the next parse entry that differs.
- Inside a window a bit may rise any number of times, so a second false rise
  inside an underrun window, between the clear and the close, passes.
- A take is seen only through an entry that changes the walked bits or a
  witness lane's output, which comes some 100 core cycles after the take. A
  window therefore closes later than the take itself, up to that delay.
- An underrun window opens at the ``in_clk`` edge of its instant's last beat,
  not at the tenth core edge after it, the earliest edge that the interface
  allows.
- The exact checks of the IN_CLK reset assume that every beat before the
  reset has been parsed. The runs pause for at least six cycles first, and a
  parse entry still unseen at the fourth edge fails the run.
- A window that is still waiting for its take at a core reset or at the end
  of the run closes there, and must have seen its bit by then.
- A must window on a stopped lane closes 15 edges after the bench sees its
  ninth instant taken, and the toggle that shows it is parsed some cycles
  after that take. A lane overflow that reaches the status up to about 32
  core cycles late therefore still passes ``clear_mask``, and is caught by
  the window of ``restart`` only.
- The toggles of the packet error make the stops of ``clear_mask`` longer,
  so each stopped lane now drops some four more outputs than before, and the
  run compares 7,102 outputs where it compared 7,214.
- ``designs/convolver-3.2.json`` names ``clear_lanes``, whose case folder the
  generator no longer writes, and the release configurations in
  ``release.mk`` still point at the 3.2 and 3.1 files. The partition pin check
  reads runs of the form ``+test=NAME`` only and does not take the grade run.
