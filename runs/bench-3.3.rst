Bench of release 3.3
====================

Release 3.3 changes the top's testbench and its cases, not the RTL. The bench
takes its three clock periods from plusargs, with the speed grade as one named
setting, and compares the status outputs with the model at every core edge of
every run, where release 3.2 compared bits [4:0] at its status checks and the
whole word only at the end. ``clear_lanes`` is merged into ``clear_mask``,
which gains cases for review rows Y9 and Y17, and the top's twelfth run is the
workload at the grade.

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
from the model and the generator's own knowledge of strobes, ingest drops and
lane overflows. Its entries, in stimulus row order, are these (the layout is
in ``tests/cases/README.rst``):

- every beat that changes the sample error, packet error or segment dropped
  bit, and every clear-status packet, with those three bits after its parse and
  the bits that a clear names,
- the lane enables from each instant that changes them, at the row of the beat
  that completes the instant,
- each core reset,
- windows for the bits whose timing is open: the strobe error from a row
  before the strobe mode for 12 IN_CLK cycles, the ingest overflow over an
  overflow burst and 4 cycles after it, an underrun from the instant of the
  underrun to 8 instants later, and a lane overflow from the clock stop to 8
  cycles after the clock starts again. A window marked "must" fails the run
  unless its bit was seen high in it.

The bench checks at every falling core edge from the power-up reset on:

- The three parse-ordered bits may only step to the next trace entry whose
  bits differ, once the probe port has taken that entry's beat. None may be
  skipped, since beats are parsed one a cycle.
- The lane enables walk their own entries in the same way.
- The strobe error, ingest overflow, underrun and lane overflow bits rise only
  inside their windows. They fall only at a core reset or once a clear that
  names them has been taken, and that clear's leave lapses one edge after the
  parse pointer shows it parsed. Once a clear that names one of them is known
  to be parsed, the bit must be low, unless a window of it has opened since.
- During a core reset every sticky bit is low. After it the walk goes on from
  the trace's reset entry.
- At the end every entry that differs must have been reached, and every window
  closed.

The release 3.2 status checks and the final word stay, and a new event
compares the whole sticky word at one point of a run.

New cases
---------

``clear_lanes`` runs after a core reset at the end of ``clear_mask``, where the
3.2 run's final word is compared as a whole first. The merged run also holds
these cases:

- Y17, other half: strobe mode 6 puts a strobe on every core edge, so the next
  slot 0 never comes and the sequencer takes no instant. The parser stops at
  the complete instant that follows, and the ingest FIFO and its head register
  keep 17 beats at most. A clear that names all 21 bits follows 25 fillers
  that write the enables again. It is dropped for certain, the three
  parse-ordered bits and the strobe error stay set, and the ingest overflow
  must rise.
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
jobs.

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
     - 14.5 s
     - 12.5 s

The survivors are those of the releases before, and their arguments stand:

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

Not run: gate-level simulation of the new cases, the four-state check, the
partition pin check and the gating check with the 3.3 design files.

What the interface leaves open
------------------------------

Each of these needs a sentence in ``interface.rst``. Until then the bench uses
the generator's windows, which are bounds of ours and not of the
specification:

- the cycles between a strobe outside slot 0 and the rise of
  ``status_strobe_error``,
- the latest cycle at which ``status_underrun[k]`` rises after the underrun,
- the cycles between an output dropped at a full output FIFO and the rise of
  ``status_lane_overflow[k]``,
- where the ``status_segment_dropped`` that an IN_CLK reset sets falls among
  the beats around the reset (the bench takes it at the reset's first row),
- that the parser takes no beat, packet or sample, behind a complete instant
  that the sequencer has not taken. The plan says that the parser holds such
  an instant, and the Y11 and Y17 cases rely on the wait,
- the core edge after a take from which ``status_lane_enabled`` shows the new
  enables (the bench checks their order, not their timing).

Weaknesses
----------

- A clear that names a timing-open bit gives it leave to fall until the parse
  pointer shows the clear parsed. A clear that changes none of the three
  parse-ordered bits leaves the pointer behind, so a late false fall of such a
  bit passes until the next parse entry that differs.
- Inside a window a bit may rise any number of times, so a second false rise
  inside the 8 instants of an underrun window passes.
- ``status_ready`` is checked as in 3.2, low while a reset is held and high at
  the end.
- The windows are sized for these runs, and a run with slower traffic may need
  wider ones.
- The replay of the wiring faults counts a fault as seen when the sticky word
  changes at any point. The bench judges a timing-open bit only as above, and
  we checked three of those faults in the bench itself.
- ``designs/convolver-3.2.json`` names ``clear_lanes``, whose case folder the
  generator no longer writes, and the release configurations in
  ``release.mk`` still point at the 3.2 and 3.1 files. The partition pin check
  reads runs of the form ``+test=NAME`` only and does not take the grade run.
