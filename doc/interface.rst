Convolver interface
===================

This note gives everything that is seen at the ports of ``convolver`` and of its
partition ``lane``: the port lists, the probe-bus format and its packets, the
status bits, and the outcome wherever two requests meet on one resource. The
arithmetic and the internal schedule are in ``plan.rst``. A testbench and the
reference model are written from these two notes.

Top-level ports
---------------

All ports on CORE_CLK are sampled or launched on its rising edge. ``CLUSTERS``
and the scan widths come from ``convolver_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 50

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - core clock, 1105.92 MHz, exactly nine times the lane clock frequency
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``in_clk``
     - in
     -
     - probe transport clock, 307.2 MHz
   * - ``in_rst_n``
     - in
     - async
     - probe transport reset, active low
   * - ``probe_data[95:0]``
     - in
     - IN_CLK
     - beat payload
   * - ``probe_type[1:0]``
     - in
     - IN_CLK
     - beat type, see below
   * - ``probe_valid``
     - in
     - IN_CLK
     - a beat is presented in this cycle
   * - ``frame_strobe``
     - in
     - CORE_CLK
     - expected high in slot 0 of a sample period, checked only
   * - ``status_ready``
     - out
     - CORE_CLK
     - core logic and its copy of the IN_CLK reset are out of reset
   * - ``status_lane_enabled[7:0]``
     - out
     - CORE_CLK
     - lane enables as applied to the current instant
   * - ``status_strobe_error``
     - out
     - CORE_CLK
     - sticky: a strobe was seen outside slot 0
   * - ``status_sample_error``
     - out
     - CORE_CLK
     - sticky: a lone sample beat was dropped
   * - ``status_packet_error``
     - out
     - CORE_CLK
     - sticky: unknown opcode or a payload beat outside a segment
   * - ``status_segment_dropped``
     - out
     - CORE_CLK
     - sticky: a gain segment was dropped
   * - ``status_ingest_overflow``
     - out
     - CORE_CLK
     - sticky: a beat was dropped because the ingest FIFO was full
   * - ``status_underrun[7:0]``
     - out
     - CORE_CLK
     - sticky, per lane: a segment expired with no successor staged
   * - ``status_lane_overflow[7:0]``
     - out
     - CORE_CLK
     - sticky, per lane: an output was dropped at a full output FIFO
   * - ``lane_clk0`` to ``lane_clk7``
     - in
     -
     - lane output clocks, 122.88 MHz, unknown phase, from the same reference as
       CORE_CLK and the probe stream's instant rate
   * - ``lane_rst_n0`` to ``lane_rst_n7``
     - in
     - async
     - lane output resets, active low
   * - ``lane_data0[31:0]`` to ``lane_data7[31:0]``
     - out
     - LANE_CLK<k>
     - I in [31:16], Q in [15:0], two's complement; zero while ``lane_valid`` is low
   * - ``lane_valid0`` to ``lane_valid7``
     - out
     - LANE_CLK<k>
     - one output sample in this cycle
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in[SCAN_CHAINS-1:0]``
     - in
     - SCAN_CLK
     - chain inputs
   * - ``scan_out[SCAN_CHAINS-1:0]``
     - out
     - SCAN_CLK
     - chain outputs

Sticky status bits are cleared by the core reset and by a clear-status packet,
which clears the bits that its mask names, or every sticky bit where its mask
is zero (Clear mask, below).
Each status output comes straight from a register.

Scan chain ``j`` of the top uses ``scan_in[j]`` and ``scan_out[j]``. Chains 0
and 1 are the top's CORE_CLK chains, chain 2 its IN_CLK chain, and chain
``3 + 5k + m`` is chain ``m`` of lane ``k`` (``m`` = 4 is the lane's LANE_CLK
chain).

Probe bus
---------

A beat is taken on every rising edge of ``in_clk`` at which ``probe_valid`` is
high and the IN_CLK side is out of reset. There is no back-pressure. A beat that
arrives with the ingest FIFO full is dropped and sets ``status_ingest_overflow``
three to four core cycles later. A beat dropped less than two core cycles
before ``in_rst_n`` falls may leave the bit clear, because the reset closes the
core side's port first.

The ingest FIFO holds 17 beats, the 17th in a register that loads on a
``core_clk`` edge, so 16 while CORE_CLK is stopped with that register empty. The parser takes at most one beat a cycle from
it, and none while it holds a complete instant that the sequencer has not yet
taken. The sequencer takes instants only at slot 0, and a strobe outside slot 0
moves the next slot 0 to nine cycles after it (When requests meet). So while
strobes arrive outside slot 0 at most eight core cycles apart, no instant is
taken, the parser stops at its complete instant, and a beat that arrives while
17 beats wait behind that instant is dropped. The IN_CLK side sees a read
through a three-stage synchronizer, so a beat taken at one of the first three
``in_clk`` edges after the read that freed its place may be dropped as well.
Every dropped beat sets ``status_ingest_overflow``, and a beat that the port
refuses because a domain behind it is in reset sets no status.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - type
     - beat
     - payload
   * - 0
     - samples, inputs 0 to 3
     - input ``j`` in [24j+23:24j], I in the upper and Q in the lower 12 bits
   * - 1
     - samples, inputs 4 to 7
     - input ``4+j`` in [24j+23:24j], same layout
   * - 2
     - packet header
     - opcode in [95:92], fields below
   * - 3
     - packet payload
     - two gain pairs of a segment

A sample instant is a type-0 beat followed by a type-1 beat. Packet beats may
stand between the two. The instant is complete at its type-1 beat. A type-1
beat with no type-0 beat held is dropped, and a second type-0 beat replaces
the one held. Either sets ``status_sample_error``. The 192-bit history word of an
instant is ``{type-1 payload, type-0 payload}``, so input ``i`` occupies bits
[24i+23:24i].

Instants are numbered ``n`` = 0, 1, 2 and so on in the order in which they
complete, counting from the end of the last core reset. A complete instant that
is lost to an IN_CLK reset before the sequencer takes it gets no number.

Packets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - opcode
     - packet
     - header fields and payload
   * - 1
     - cluster delays
     - delay of cluster ``c`` in [10c+9:10c], for ``c`` below ``CLUSTERS``; no payload
   * - 2
     - lane enables
     - enable of lane ``k`` in bit ``k`` of [7:0]; no payload
   * - 3
     - gain segment
     - lane in [90:88], length in sample periods in [15:0]; ``4 * CLUSTERS`` payload beats follow
   * - 4
     - clear status
     - clear mask in [20:0], laid out below; clears the sticky status bits that
       the mask names when it is parsed, or every sticky bit where the mask is
       zero; no payload

Other opcodes are ignored and set ``status_packet_error``. Header bits not named
above are ignored.

Clear mask
~~~~~~~~~~

From release 3.2, bit ``b`` of a clear-status header's [20:0] names one sticky
status bit:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - header bits
     - sticky status bit
   * - [0]
     - ``status_strobe_error``
   * - [1]
     - ``status_sample_error``
   * - [2]
     - ``status_packet_error``
   * - [3]
     - ``status_segment_dropped``
   * - [4]
     - ``status_ingest_overflow``
   * - [12:5]
     - ``status_underrun[7:0]``, lane ``k`` in bit ``5 + k``
   * - [20:13]
     - ``status_lane_overflow[7:0]``, lane ``k`` in bit ``13 + k``

A clear-status packet clears exactly the sticky bits that its mask names, in the
cycle in which it is parsed, and leaves every other sticky bit as it is. A
packet whose mask is zero clears every sticky bit, as every clear-status packet
did up to release 3.1, so a sender that leaves [20:0] at zero sees no change.
A mask of all ones has the same effect as a zero mask. The named outputs are low
from the first rising ``core_clk`` edge after the parse. An event that sets a
sticky bit in the cycle in which a clear is parsed is kept, whether or not the
mask names that bit, and for a zero mask too, as before. ``status_ready`` and
``status_lane_enabled`` are not sticky and no mask bit touches them.

Sticky bits that beats set (``status_sample_error``, ``status_packet_error``,
and ``status_segment_dropped`` for a header or a length) are set in the cycle
in which that beat is parsed, and beats are parsed in stream order, at most
one a cycle. A clear therefore clears a named bit set by any beat before it and
keeps one set by any beat after it. A clear-status header that arrives while
a segment is open drops that segment in its own cycle, so the
``status_segment_dropped`` that it causes is kept whatever the mask.

Bits [91:21] must be sent as zero. The block ignores them and reports nothing.
Up to release 3.1, bits [20:0] of a clear-status header were ignored too, so a
sender that left other fields there now gets a partial clear and must send
them as zero to clear every bit. A clear that is dropped at a full ingest FIFO
or lost to a reset clears nothing.

The controller reads the status ports, then sends a clear whose mask names the
bits that it read as set. An event that sets another bit between the read and
the parse is then kept for the next read, where up to release 3.1 it was
cleared unseen. A controller that read no sticky bit as set sends no clear,
since a zero mask clears every bit.

Payload beat ``b`` of a segment carries pair ``2b`` in [47:0] and pair ``2b+1``
in [95:48]. Pair ``p = 8c + i`` is the gain of input ``i`` in cluster ``c``. A
pair holds gain I in [47:36], gain Q in [35:24], slope I in [23:12] and slope Q
in [11:0], each a 12-bit two's complement number.

Stream order
~~~~~~~~~~~~

Every packet other than clear status takes effect at the first instant that
completes after its last beat. A clear-status packet takes effect in the core
cycle in which it is parsed, as in every release. Delays and enables set by a packet apply to that instant and to every
later one. A segment joins its lane's queue at that point too. Outputs therefore
depend only on the order of beats on the bus, never on clock phases or on how
long the core took to drain the FIFO.

Segments
~~~~~~~~

A segment is written to its lane's queue all or nothing. It is dropped, with
``status_segment_dropped`` set, when any of these happen:

- its length is below 8 (its payload beats are still consumed)
- the queue lacks room for the whole segment at the header (payload consumed)
- a header beat arrives before the last payload beat (the new packet is then
  parsed as usual)
- the IN_CLK or core side is reset before the last payload beat

A payload beat with no segment open is ignored and sets ``status_packet_error``.
Each lane queue holds 256 words of 64 bits, and a segment takes
``1 + 6 * CLUSTERS`` words (25 at four clusters). The queue word layout is
internal to the top and is given in ``plan.rst``. A header that follows
instant ``t + 2`` or a later one finds the space of a segment that took over at
instant ``t`` free, and one that follows an instant before ``t`` does not.

Sender rules
~~~~~~~~~~~~

The block has no back-pressure, so the sender must keep to these rules. The
outcome of breaking one is given in the last column and is tested.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - rule
     - if broken
   * - one instant per 8.138 ns on average (122.88 Msps)
     - the FIFO overflows (too fast) or sample periods run empty (too slow)
   * - at most four beats in a row that are not sample beats
     - sample periods may run empty
   * - every segment joins its queue at least 8 instants before the instant
       at which it is to take over (for a lane's first segment, the ninth
       instant after its enable)
     - trajectory underrun

Lane output
-----------

While a lane is enabled, it delivers one output for each instant, in instant
order, defined by the arithmetic in ``plan.rst``. The LANE_CLK side holds its
output FIFO empty until it holds two outputs, then presents one output per
``lane_clk`` cycle with ``lane_valid`` high until the FIFO runs empty, and
then waits for two outputs again. In steady traffic every ``lane_clk`` cycle
carries an output.

An output that finds the FIFO full (eight outputs) is dropped and sets
``status_lane_overflow[k]``.

While ``lane_clk<k>`` is stopped, nothing leaves the output FIFO. Let ``m`` be
the last instant whose output the lane delivered before the clock stopped, or
the instant of a later enable. The FIFO holds eight outputs besides the one on
``lane_data<k>``, so the lane drops its output for instant ``m + 9`` at the
latest, and every later output until the clock runs again, each setting
``status_lane_overflow[k]`` as Status timing gives, but for the output of the
instant before a disable, whose drop may or may not set it (Lane enable). It
drops no output of an instant before ``m + 8``, and the one of ``m + 8`` only
if it writes it before its core side has seen the read of ``m``. This holds
during an underrun too, since the lane keeps writing an output for every
instant. After the clock starts again, an output that the lane writes before
its core side has seen the first read may still be dropped, so which output is
the last one dropped depends on timing. While the lane drops every output, a
clear that names ``status_lane_overflow[k]`` may leave the bit high without a
low cycle.

Lane enable
-----------

All lanes are disabled after a core reset. A lane's enable changes only at an
instant, by stream order.

- Enabled at instant ``n`` (it was disabled before): the lane restarts and
  delivers outputs for instants ``n+1`` on. Its gains are zero for instants
  ``n+1`` to ``n+8`` (the start segment), and the first segment in its queue
  takes over at ``n+9``. Its output FIFO restarts empty.
- Disabled at instant ``n``: no output for instant ``n`` or later is delivered.
  Outputs of earlier instants that are still in the FIFO when the LANE_CLK
  side sees the change are discarded, so the last few before ``n`` may be
  missing. ``lane_valid`` stays low while the lane is disabled. The lane
  still writes its output for instant ``n - 1`` to its output FIFO, and if
  that output finds the FIFO full, ``status_lane_overflow[k]`` may or may not
  be set.
- A segment that took over at an instant before ``n`` is consumed. Every later
  segment stays in the queue, whole, and is used after the lane is enabled
  again. Segments sent while the lane is disabled join the queue.
- A disabled lane's partition clock never toggles, in reset too.
- Writing the same enable again has no effect.

Trajectory underrun
-------------------

When a segment expires and no successor is staged, the lane keeps ramping the
expired segment's gains with its slopes, sets ``status_underrun[k]``, and takes
the successor at the first instant after it is staged. A successor that joins
at instant ``t`` during an underrun takes over at instant
``t + ceil((2.25 (1 + 6C) + 79) / 9) + 1`` at the latest (``t + 17`` at four
clusters, ``t + 20`` at six). Its ``1 + 6C`` words are sent at one a cycle,
except in cycles in which the parser writes a word of a later segment into
the same queue, and the parser writes at most two words a beat, from the 17
beats that the ingest FIFO holds and from those that arrive meanwhile, at most
one per ``in_clk`` cycle. The instant at which a late segment takes over depends
on timing, so outputs after an underrun are
not defined by stream order until the lane is restarted.

Whether ``status_underrun[k]`` is set, and at which instant, depends on
timing too, but the edge for a given instant follows Status timing. A clear
that names the bit near an underrun may or may not clear it, but the bit is
high for at least one core cycle at or after the underrun, before the clear or
after it.

Status timing
-------------

Each sticky bit reads high from a rising ``core_clk`` edge after the event
that sets it, counted from the reference in the table. The edge is fixed unless
the table gives a choice. The edge that takes instant ``n`` is the slot 0 edge
at which the sequencer takes it. A strobe belongs to the cycle that ends at the
edge that samples it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - bit
     - event
     - high from
   * - ``status_sample_error``, ``status_packet_error``,
       ``status_segment_dropped`` (header, length or queue room)
     - the beat that sets it is parsed
     - the first edge after the parse
   * - ``status_segment_dropped`` (IN_CLK reset)
     - ``in_rst_n`` falls while a segment is open
     - the fourth edge after the fall, or with CORE_CLK stopped at the fall,
       the first edge after the restart once ``in_clk`` has had three edges
       since the fall (else one of the first four)
   * - ``status_strobe_error``
     - ``frame_strobe`` is high in a slot other than 0
     - the edge that samples the strobe
   * - ``status_ingest_overflow``
     - a beat is dropped at the ingest FIFO
     - the third or fourth edge after the ``in_clk`` edge that drops it, or
       none if ``in_rst_n`` falls less than two core cycles later (Probe bus)
   * - ``status_underrun[k]``
     - lane ``k``'s segment expires at instant ``n`` with no successor
       staged
     - the ninth edge after the edge that takes instant ``n``
   * - ``status_lane_overflow[k]``
     - lane ``k``'s output for instant ``n`` finds its output FIFO full
     - the (C + 20)th edge after the edge that takes instant ``n`` (the 24th
       at four clusters)

A segment expires at instant ``n`` when ``n`` is the first instant that it does
not cover, so the start segment of a lane enabled at instant ``m`` expires at
``m + 9``. Whether a segment expires with no successor staged, whether a header
finds room in its queue (Segments), and which instant's output finds a full
FIFO can depend on timing. The table fixes the edge once that instant is known.
After an underrun on lane ``k``, until the lane is restarted, the instants at
which ``status_underrun[k]`` is set again are not defined. An underrun does not
stop the lane's outputs, so ``status_lane_overflow[k]`` is still set as Lane
output and the table give. A testbench that cannot place the take of an
instant checks the bit from the (C + 20)th edge after a later take that it can
place.

``status_lane_enabled`` shows the enables of instant ``n`` from the edge that
takes instant ``n``. A clear acts at its parse (Clear mask), and an event that
sets a bit at the edge from which a clear makes the named outputs low belongs
to the clear's cycle and is kept.

The interface fixes the order of parses and takes, not their edges. A beat is
parsed after the ``in_clk`` edge that takes it, and beats are parsed in stream
order, at most one a cycle. Instant ``n`` is taken after the parse of the beat
that completes it and before the parse of the next beat. How long a beat waits
in the ingest FIFO depends on the clock crossing and on the sample periods, so
a testbench places parses and takes only by this order and by the status it
sees.

A core reset clears every sticky bit and ``status_ready`` from the first
``core_clk`` edge after ``core_rst_n`` falls, whether CORE_CLK runs at the fall
or starts after it. ``status_lane_enabled`` falls at once. ``status_ready``
falls from the third edge after ``in_rst_n`` falls, counting from the restart
when CORE_CLK was stopped at the fall, and rises from the fifth edge after the
later of the two releases.

Resets
------

Each domain has its own reset pin. A reset is applied at once and released on
the domain's clock, except that the status outputs follow a reset from a later
edge (Status timing). Logic comes out of reset on the fifth rising edge after the
release: the first beat that the probe port accepts is the one sampled on the
fifth rising edge of ``in_clk`` after both ``in_rst_n`` and ``core_rst_n`` are
high. The release should lie at least 100 ps from a rising edge of the clock, or
the count may be one more. The same holds for the edges that Status timing
counts from a reset's fall.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - reset
     - least pulse
     - outcome
   * - ``core_rst_n``
     - 1 ns
     - Clears the whole core: parser, instant count (history reads as zero
       again), delays (all 0), enables (all lanes disabled), trajectory queues
       (emptied), slot counter and status. Both sides of the ingest FIFO are
       reset with it, even with their other clock stopped. Every lane closes
       its port at once and restarts with its output FIFO empty: its LANE_CLK
       side is held while the lane is disabled, and its core side is reset at
       the lane's next enable.
   * - ``in_rst_n``
     - 1 ns
     - Resets both sides of the ingest FIFO and returns the parser to idle. An
       open segment is dropped and sets ``status_segment_dropped``, and a lone
       sample beat is dropped silently. A segment is open from the parse of
       its header to the parse of its last payload beat, so a segment whose
       header is still in the ingest FIFO is lost with it and sets no status. Beats still in the FIFO and a complete
       instant that the sequencer has not taken yet are lost, so the outputs
       after the reset follow the beat stream only if the sender paused for
       at least 32 IN_CLK cycles before it. Delays, enables, queues and history
       are kept. Sample periods run empty until the FIFO fills again.
   * - ``lane_rst_n<k>``
     - 1 ns
     - Resets both sides of lane ``k``'s output FIFO. Outputs produced while it
       is in reset are dropped without status. An output that the core side
       writes after it leaves the reset is not dropped for the reset, even
       while the LANE_CLK side waits for its clock, so with the clock stopped
       it fills the FIFO and sets ``status_lane_overflow[k]`` as Lane output
       gives, counting ``m`` as the instant before the first output written. The core side of the lane keeps
       running, so the lane resumes with a later instant.

A reset also acts while the receiving clock is stopped. A core reset clears
the core on the first ``core_clk`` edge after the fall, and no disabled lane's
partition clock toggles, for every power-up state. After an IN_CLK reset that
the probe side takes while CORE_CLK is stopped (three ``in_clk`` edges after the
fall), the core reads nothing from before it: the beats in the ingest FIFO and
the complete instant are lost, and an open segment is dropped, at the first
edge after CORE_CLK restarts. Beats that the probe port accepts after the
release are kept while CORE_CLK is stopped (Probe bus) and are parsed in order
once it runs. The core takes one instant a period, so beats sent while CORE_CLK
is stopped stay ahead of the stream until the sender pauses for them. The same holds for a core reset, which also resets the probe
side.

While any domain behind a port is in reset, the port accepts nothing:
``lane_valid<k>`` is low and the probe port drops beats. ``status_ready`` is low
while the core or its copy of the IN_CLK reset is in reset, from and to the
edges that Status timing gives.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - history write and read of one row in one period (delay 0)
     - the write goes first, so the read returns the current instant
   * - delay of 1023 once 1,024 instants have been written
     - the instant written 1,023 periods earlier; zero before that
   * - queue write and pop in one cycle
     - the write goes first and the pop follows a cycle later; the lane sees
       no difference
   * - delay or enable packet in mid-period
     - applies to the next instant to complete, by stream order
   * - enable change while a segment is being transferred to the lane
     - the segment stays whole in the queue
   * - strobe outside slot 0
     - ``status_strobe_error``; the period is lengthened so that the next slot 0
       comes nine cycles after the strobe; outputs are unchanged unless the
       ingest FIFO overflows while instants are held back (Probe bus)
   * - no strobe
     - no effect; the slot counter runs free
   * - IN_CLK reset in mid-packet
     - the open segment is dropped, the parser returns to idle
   * - header beat in the middle of a segment
     - the open segment is dropped and the new packet is parsed
   * - segment for a full queue
     - dropped whole; its payload beats are consumed
   * - no complete instant at the start of a period
     - the period is empty: no history write, no output, no ramp step, no
       segment count. The core then waits until the parser's complete instant
       and the beats behind it in the ingest FIFO are eight beats together
       (the complete instant counts as its two sample beats) before it takes
       the next instant, so beats sent behind the last instant
       of a burst, a clear among them, may wait for later beats.

Lane partition ports
--------------------

The top drives every CORE_CLK input of ``lane`` from a register, and every
CORE_CLK input and output is registered inside the partition at its boundary.

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 48

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - gated core clock from the lane's regional gate
   * - ``core_rst_n``
     - in
     - CORE_CLK
     - partition reset from a top register, low while the lane is disabled
       and for its first four gated edges after an enable
   * - ``lane_clk``, ``lane_rst_n``
     - in
     -
     - the lane's output clock and its reset pin, as at the top
   * - ``spine_data[24*CLUSTERS-1:0]``
     - in
     - CORE_CLK
     - one input sample per cluster, cluster ``c`` in [24c+23:24c]
   * - ``spine_valid``
     - in
     - CORE_CLK
     - cluster 0's field carries an input of a complete instant
   * - ``spine_first``
     - in
     - CORE_CLK
     - cluster 0's field carries input 0
   * - ``traj_valid``, ``traj_data[63:0]``
     - in
     - CORE_CLK
     - one queue word
   * - ``traj_ready``
     - out
     - CORE_CLK
     - the staging file is free for a whole segment
   * - ``ctrl_enable``
     - in
     - CORE_CLK
     - the lane's enable, synchronized inside the partition into LANE_CLK
   * - ``stat_underrun``, ``stat_overflow``
     - out
     - CORE_CLK
     - one-cycle pulses per event
   * - ``lane_data[31:0]``, ``lane_valid``
     - out
     - LANE_CLK
     - as at the top
   * - ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - in/out
     - SCAN_CLK
     - chains 0 to 3 on CORE_CLK, chain 4 on LANE_CLK

``core_rst_n`` is registered at the boundary for the core, which is reset
synchronously. It also clears the output FIFO's handshake register at once, so
the LANE_CLK side of the FIFO is held in reset whenever the pin is low, even
while the lane's gate has been closed since power-up.

Cluster ``c``'s field carries input ``i`` of an instant ``c + i`` cycles after
the cycle with ``spine_first`` high. ``spine_valid`` is high in the eight cycles
of cluster 0's inputs, so field ``c`` is valid ``c`` cycles after it.

Output FIFO at a start and after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two sides of the output FIFO leave reset in this order, whatever state the
partition powered up in:

1. While ``core_rst_n`` is low, ``lane_valid`` and ``lane_data`` are low at
   once, and the LANE_CLK side's registers are reset from the third
   ``lane_clk`` edge after the pin fell, for as long as ``lane_clk`` runs.
2. The core side is reset by the registered ``core_rst_n`` (gated edges 1 to 5
   of an enable) and by ``lane_rst_n``. On the first edge after its reset it
   has write pointer 0, takes outputs, and takes the read pointer as 0.
3. The core side raises ``write_ready`` only after a sample of ``read_held_n``
   taken after ``write_ready`` fell shows the LANE_CLK side held: on gated edge
   8 of an enable at the earliest, or on the third core edge after a
   ``lane_rst_n`` reset.
4. The LANE_CLK side leaves reset on the fourth ``lane_clk`` edge after
   ``write_ready`` rises, or the fifth when the rise meets an edge, with read
   pointer 0 and a copy of the write pointer sampled since the core side's
   reset. It delivers once it holds two outputs.
5. The core side sets ``read_reset_seen`` and uses its copy of the read pointer
   only after a sample taken after ``write_ready`` rose shows ``read_held_n``
   high, four to five core edges after the third ``lane_clk`` edge of step 4.

A ``lane_rst_n`` alone runs the same steps, with the LANE_CLK side also reset by
its own synchronizer. CORE_CLK runs whenever a lane is enabled. At every
enable the LANE_CLK side leaves reset 30 to 50 ns after the enabling take.

Trajectory transfer
~~~~~~~~~~~~~~~~~~~

``traj_ready`` is high while the staging file is empty and the lane is out of
reset. Seeing it high, the top sends the next whole segment, one word with
``traj_valid`` for each, possibly with gaps. The lane drops ``traj_ready`` when
the first word arrives, and raises it again after its last cluster has taken
the staged segment over. The top sends no further segment until it has seen
``traj_ready`` low and then high again, and it frees the queue space of a sent
segment only when it sees ``traj_ready`` rise after it.
