Convolver plan
==============

The convolver applies a clustered tapped-delay-line channel to eight probe
streams and drives eight receive lanes. For every sample instant ``n``, lane
``k`` forms

.. math::

   y_k[n] = \sum_{c=0}^{C-1} \sum_{i=0}^{7} g_{k,i,c}[n] \, x_i[n - d_c]

with complex 12-bit samples ``x``, complex gains ``g`` that ramp linearly
between snapshots, and one delay ``d_c`` per cluster. The ramp follows the
linear interpolation of slow path gains in Briggs, "OFDM Physical Layer
Architecture and Real-Time Multi-Path Fading Channel Emulation for the 3GPP LTE
Downlink" (2012), chapter 7. ``C`` is ``CLUSTERS`` in ``convolver_pkg``, four in
this build, and may be set from 3 to 6. At four clusters a lane forms 32
complex products per output.

The block runs at 1105.92 MHz in ASAP7, nine core cycles per sample period
(122.88 Msps). The emulator chip carries four copies.

The ports, the probe-bus format and every rule that is visible at the ports are
in ``interface.rst``.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 20

   * - module
     - contains
     - copies
     - cell estimate
   * - ``convolver``
     - ingest FIFO and parser, sequencer, 12 history SRAMs, cluster hold
       registers and spine, 8 trajectory queues (one SRAM each), lane control,
       status, reset synchronizers, 13 regional clock gates
     - 1
     - 14,000 of its own
   * - ``lane``
     - boundary registers, gain file and ramp, staging file, ``C``
       multiply-accumulators, cluster sum and rounding, output FIFO
     - 8
     - 26,000

``lane`` is hardened once and placed eight times, R0 in the north row and MX in
the south row. It takes no parameter, so ``CLUSTERS`` lives in the package.
Every SRAM is ``fakeram_256x64`` behind ``sram_256x64``, every clock gate an ICG
cell behind ``clock_gate``, and every synchronizer is ``sync_2ff`` or
``reset_sync``. The kit's simulation model of the SRAM ORs a write into the old
word, so we simulate with our own model (``models/fakeram_256x64.v``).

Arithmetic
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - format
   * - sample ``x``
     - 12-bit I and Q, two's complement
   * - gain accumulator ``G``
     - 20-bit I and Q: the 12-bit interface gain shifted left by 8
   * - gain used in a product
     - ``G >>> 8``, the top 12 bits (rounded towards minus infinity)
   * - ramp step
     - ``G = sat20(G + s)`` once per instant after use, ``s`` the 12-bit slope
       taken at the accumulator's least significant bit
   * - product
     - ``re = xI*gI - xQ*gQ``, ``im = xI*gQ + xQ*gI``, 25 bits each
   * - cluster sum
     - eight products, 28 bits
   * - lane sum
     - ``C`` cluster sums, 31 bits
   * - output
     - ``sat16((sum + 512) >>> 10)`` for I and Q, rounded half up

``sat20`` and ``sat16`` clamp to the signed range of that width. A slope of
``s`` therefore moves the gain by ``s / 256`` of its least significant bit per
instant, and a full-scale slope covers the gain range in 256 instants.

History that has not been written since the core reset reads as zero:
``x_i[m] = 0`` for ``m < 0``. Gains and outputs are computed only for instants,
so an empty sample period changes nothing.

Sample period
-------------

A free-running slot counter runs from 0 to 8 and starts at slot 0 on the first
core edge out of reset. ``frame_strobe`` is expected in slot 0 and only
checked. When a strobe is seen in another slot, the counter finishes the period
and then idles for as many cycles as the strobe's slot number, so that the next
slot 0 comes nine cycles after the strobe. Periods are never cut short. Every
SRAM control and every gate enable comes from the same schedule, computed two
edges ahead, so a gate and the access it serves can never disagree.

At slot 0 the sequencer takes the instant that the parser holds, if any, with
the delays and enables that stand at that moment. A period with no instant is
empty. After an empty period or a reset, the sequencer takes an instant only
when the parser's complete instant and the ingest FIFO together hold eight
beats (the complete instant counts as its two sample beats), which covers four beats in a row that carry no samples. A strobe seen
during the added idle cycles starts the count again, so the next slot 0 always
comes nine cycles after the latest strobe.

History accesses
~~~~~~~~~~~~~~~~

The history holds 1,024 instants in four bank groups of three 64-bit slice
SRAMs. Instant ``m`` is stored at address ``m mod 1024``, whose bits [9:8] pick
the bank group and bits [7:0] the row. Slice 0 holds bits [63:0] of the word,
slice 1 bits [127:64] and slice 2 bits [191:128], so inputs 2 and 5 straddle two
slices.

Each period makes ``C + 1`` accesses: access 0 writes instant ``n``, and access
``1 + c`` reads instant ``n - d_c`` for cluster ``c``. Edges below count from
the edge at which slice 0 samples the write of instant ``n``, which comes two
edges after the take, since the gate enables are computed two edges ahead.
Slice ``s`` of access ``a`` takes place at edge ``a + 2s``, running into the
next period where it passes 8. Each slice SRAM therefore does
at most one access per slot. A read with delay 0 comes after the write of the
same row.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - edge, counted from the write of instant ``n``
     - event for cluster ``c``
   * - ``c + 1 + 2s``
     - slice ``s`` samples its read address
   * - ``c + 2 + 2s``
     - slice ``s`` captured in the cluster's hold register
   * - ``c + 3 + i``
     - input ``i`` in the spine launch register
   * - ``c + 4 + i``
     - input ``i`` in every lane's operand register (``spine_first`` with
       ``i = 0, c = 0``)

The instant count is 11 bits and stops at 1,024. It counts instants written
since the core reset, the current one included. While ``d_c`` is not below the
count, cluster ``c``'s hold register loads zero in place of the slices. A
10-bit count that stopped at 1,023 would zero a delay of 1023 for ever.

Latency
~~~~~~~

Latency is counted for every input from the edge at which the slice SRAM that
holds it samples the read address to the edge that loads it into a lane's
operand register, which is the partition's boundary register for spine data.
For an input that straddles two slices the earlier read counts.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - input
     - slice read
     - operand register
     - edges
     - limit
   * - 0, 1
     - ``c + 1``
     - ``c + 4``, ``c + 5``
     - 3, 4
     - 7
   * - 2
     - ``c + 1``
     - ``c + 6``
     - 5
     - 7
   * - 3, 4
     - ``c + 3``
     - ``c + 7``, ``c + 8``
     - 4, 5
     - 7
   * - 5
     - ``c + 3``
     - ``c + 9``
     - 6
     - 7
   * - 6, 7
     - ``c + 5``
     - ``c + 10``, ``c + 11``
     - 5, 6
     - 7

The spine has no register between the launch register and the partitions, so
the launch register must reach the farthest operand register (about 150 um)
in one cycle. An assertion in the top checks the launch edge of every input
against this table.

Lane pipeline
-------------

Multiply-accumulator ``c`` takes cluster ``c``'s field of the spine, one input
per cycle, one cycle behind multiply-accumulator ``c - 1``. It multiplies in
two pipeline stages, partial products first and the complex sum second, and
accumulates the eight products of an instant. The cluster sums are added,
rounded and saturated, and written to the output FIFO once per instant.

The gain file holds ``8C`` gain and slope pairs. Pair ``i`` of cluster ``c`` is
read when input ``i`` enters multiply-accumulator ``c``, and its ramp step is
written back after that use. Each cluster has one idle cycle per period, just
before its input 0, and takes its eight staged pairs over in that cycle, so
that every product of an instant uses the same segment.

Segments
~~~~~~~~

A segment is ``8C`` pairs and a length in instants. The lane counts the length
on cluster 0. When the segment in use has covered its length, the staged
segment takes over at the next instant, and the staging file is freed after the
last cluster has taken it. If nothing is staged then, the lane keeps ramping,
pulses ``stat_underrun``, and takes the next segment at the first instant after
it is staged.

After its reset the lane runs a start segment of zero gains and zero slopes for
eight instants, so the first queued segment takes over at a fixed instant and
has eight periods to arrive.

A segment's length must be at least 8, because transferring the next segment
(``1 + 6C`` words at one per cycle, 25 at four clusters) takes three periods.

Queue words
~~~~~~~~~~~

Word 0 of a segment holds the length in [15:0] and zeros above. Words 1 to
``6C`` hold the pairs as one bit string, pair ``p`` at bits ``48p + 47`` to
``48p``, word ``w`` taking bits ``64w - 1`` to ``64(w - 1)``.

Each lane's queue is one 256x64 SRAM with four pointers: the parser's shadow
write pointer, its commit pointer, the transfer pointer and the free pointer.
The parser checks at the header that the segment fits between the commit and
the free pointer, writes behind the shadow pointer and moves the commit pointer
on the last word. The top sends words from the transfer pointer while the lane
is enabled and frees a segment when the lane's ``traj_ready`` rises after it.
When the lane is disabled, the transfer pointer returns to the free pointer, so
an unfinished or staged segment is sent again whole after the next enable. A
parser write and a transfer read in one cycle are served write first.

Ingest and parser
-----------------

The ingest FIFO is 16 beats of 98 bits (payload and type), written on IN_CLK and
read on CORE_CLK, with Gray pointers. A head register after its read side holds
a 17th beat, so that the parser decodes from a register and not from the
FIFO's read multiplexer; it counts towards the start level. The parser's queue
writes also leave it from registers, so the last word of a segment reaches its
SRAM two edges after the commit, long before a transfer can read it. Its read side is held in reset until the
write side has been through reset, because a short IN_CLK reset pulse, or one
with ``in_clk`` stopped, would otherwise let the read side see stale
entries.

- Every probe-side reset sets a stale flag on the IN_CLK side. The core's read
  side answers once it has been held at pointer 0 for an edge, and the flag
  falls when the answer arrives and the probe side's copy of the read pointer
  shows 0. The live flag rises only after the flag and its answer have fallen,
  so the two sides complete this handshake whichever clock was stopped. The
  write side trusts its copy of the read pointer only once the answer has
  arrived and the copy shows 0, so a core that has not run since power-up,
  whose read pointer is unknown, is never taken for an empty FIFO.
  The answer is cleared at once by the core reset pin and held low through
  the core reset, so the probe side never takes an answer from a core that
  has not run since power-up.
- The core also reads the stale flag without a synchronizer, to shut off its
  FIFO reads and the parser's input and complete instant. With CORE_CLK stopped
  at an IN_CLK reset, nothing from before the reset is then used on the first
  edge after the restart. With CORE_CLK running, the flag rises on the third
  ``in_clk`` edge after the pin falls (at least 5.9 ns at the grade), when the
  synchronized resets have held the read side since the third core edge
  (2.5 ns), and it falls before the live flag rises, so it never changes under
  a running read side. A restart of CORE_CLK within three core edges before
  the flag rises is the one case in which it can meet a running parser.

The parser in the core domain takes one
beat at a time. It assembles instants, applies delay, enable and clear packets
at once, and writes segment words into the queues, at most one word per cycle.
It holds a complete instant until the sequencer takes it, so it never runs more
than one instant ahead. Since packets are applied before the following instant
is handed over, every packet takes effect in stream order.

Lane enable
-----------

- The enable register of each lane is updated when the sequencer takes an
  instant. It is reset asynchronously by the core reset, so a disabled lane's
  gate is closed from the first moment of reset.
- The output enable (``ctrl_enable``) is cleared at once by the core reset pin
  too, so every lane port closes at the assertion.
- Enable at instant ``n``: the lane gate opens and the top holds the
  partition's ``core_rst_n`` low for its first four gated edges. The lane is
  running before the first spine cycle of instant ``n + 1``.
- Disable at instant ``n``: the gate closes after the lane has written its
  output for instant ``n - 1`` and before it writes one for ``n``. The top stops
  sending its segments and ignores its ``stat_*`` and ``traj_ready``.
- ``ctrl_enable`` reaches the LANE_CLK side through a synchronizer, not through
  a gated register. It rises only after the partition's reset, so that a lane
  disabled and enabled again one instant later cannot deliver a stale output.
  While that copy is low, ``lane_valid`` is low and the read side of the
  output FIFO is drained.
- A second copy of ``ctrl_enable`` is cleared at once when it falls and closes
  the lane port.
- The partition's ``core_rst_n`` is low whenever the lane is disabled, in a
  core reset too, and for the first four gated edges after an enable. Besides
  its registered copy in the core, it clears the output FIFO's ``write_ready``
  at once, which holds the LANE_CLK side in reset (see Output FIFO resets).
- ``spine_valid`` and ``spine_first`` are driven for each lane on its own,
  while ``spine_data`` comes from the one launch register. A lane sees instant
  ``m`` only if it was enabled at both ``m`` and ``m - 1``.
- The top keeps reading a lane's ``traj_ready`` and ``stat_*`` until its gate
  closes, so a segment that took over at instant ``n - 1`` is still freed.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 18 30

   * - clock
     - port
     - period
     - setup / hold uncertainty
     - reaches
   * - CORE_CLK
     - ``core_clk``
     - 0.9042 ns
     - 27 / 8 ps
     - all core logic, through the trunk and its gates
   * - IN_CLK
     - ``in_clk``
     - 3.255 ns
     - 100 / 8 ps
     - ingest FIFO write side
   * - LANE_CLK0 to 7
     - ``lane_clk0`` to ``lane_clk7``
     - 8.138 ns
     - 250 / 8 ps
     - output FIFO read side and output registers of lane ``k``
   * - SCAN_CLK
     - every clock port, shift only
     - 10 ns
     - 100 / 8 ps
     - every flop

The periods above are the specification's. Release 3.0 builds a grade with
every functional clock 10% faster (0.822, 2.9593 and 7.3982 ns), given under
Speed grade.

- Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and opens
  every regional gate through its SE pin.
- The clocks are mutually asynchronous. They cross only in the ingest FIFO,
  the eight output FIFOs, the enable copies, the overflow flag and the reset
  synchronizers. Every crossing is bounded by ``set_max_delay
  -ignore_clock_latency`` of one core period, with ``set_false_path -hold``.
- Each reset synchronizer is two DFFASRHQNx1 flops, asserted asynchronously
  and released on the domain's clock, and is left out of scan. Two plain flops
  follow it, so that an assertion reaches running logic on a clock edge and
  can never land between the bits of a pointer update. Logic behind them uses
  synchronous reset.
- The core reset is the exception. It clears every core register, so no
  update that it splits outlives it, and its two plain flops are DFFASRHQNx1
  cleared by the pin as well. The core is then reset on the first edge after
  the assertion, also when CORE_CLK was stopped at it, and no gate of a
  disabled lane opens on the first edges after power-up. The copy of the
  IN_CLK reset in the core keeps plain flops, because delays, enables, queues
  and history outlive that reset.
- The lane's reset chains keep plain flops. With ``lane_clk`` stopped through a
  ``lane_rst_n`` pulse, the LANE_CLK side runs two edges on its old state after
  the restart, but the port is closed by every stage, those edges only pop
  entries that the reset then discards, and the write side waits for a sample
  of the read side's first plain flop before it trusts the read pointer. A lane port is closed by every stage of the LANE_CLK
  reset chains, so ``lane_valid`` falls with the assertion itself and stays
  low until the logic behind it is out of reset.
- A reset pin is also synchronized into every other domain whose FIFO it
  touches (the IN_CLK side sees ``core_rst_n``, the core sees ``in_rst_n`` and
  each ``lane_rst_n<k>``). A LANE_CLK side learns of a core reset and of a
  disable through ``write_ready``, which the partition's ``core_rst_n`` clears
  at once.
- CORE_CLK runs whenever a lane is enabled. The chip may stop it only in a core
  reset or with every lane disabled, since a lane's write side can take a reset
  only on its own edges.
- Gray pointers cross in three flops, one more than the reset's own
  synchronizer path after its asynchronous stage, so that a receiving side
  sees the other side's reset before it sees that side's pointer return to 0.

Synchronizer failure rate
~~~~~~~~~~~~~~~~~~~~~~~~~

The emulator chip carries four convolver blocks, which run continuously. Their
synchronizers together may fail once in 10,000 years at most, at SS (0.63 V,
100 C) with every clock at the speed grade's period. Each block takes a quarter
of that rate, and a block's share is split evenly over its synchronizer bits
(a bus of Gray pointer bits counts each bit, and each of the eight partitions
counts in full). A bit with the rate

.. math::

   \lambda = f_\mathrm{clock} \, f_\mathrm{data} \, T_w \, e^{-t_r / \tau}

must therefore stay below :math:`1 / (4 N \cdot 10^4` years), where N is the
number of synchronizer bits in one block. ``f_clock`` is the receiving clock,
``f_data`` the highest rate at which the interface lets the bit change, and
``tau`` and ``T_w`` are the settling constant and the metastability window of
the first stage's cell at SS, from the kit's SPICE models. ``t_r`` is the time
that the routed layout leaves for resolution at SS along the synchronizer's
chain: the setup slack from each stage to the next, summed up to the flop
whose output logic first reads. A chain of n flops thus counts n - 1 periods
less their overheads, which is the usual estimate, since a late output of one
stage meets the next like a data edge. A bit whose rate exceeds its share gets
a third stage in the RTL. The ingest overflow toggle, which may change on every
``in_clk`` edge, crosses in three flops for that reason (release 3.1), and so
does the core's copy of the ingest FIFO's stale flag (release 3.4).

Output FIFO resets
------------------

The two sides of a lane's output FIFO leave reset in a fixed order, so that no
pointer and no copy of a pointer is used before it holds a value from after the
last reset. This holds for every power-up state, for each reset alone and in
traffic, and for a lane that is enabled, disabled and enabled again. Release 1.0
let the core side trust its copy of the read pointer as soon as the copy read
0, which a read side that was still popping could also show, and it held the
LANE_CLK side's reset in a core register that a lane disabled since power-up
had never clocked. Release 1.1 orders the two sides by a handshake.

- The core side (write side) is reset by the registered ``core_rst_n`` and by
  ``lane_rst_n`` through its synchronizer into CORE_CLK. It takes outputs from
  the first edge after its reset, and takes the read pointer as 0 until the
  handshake completes, so the FIFO reads as full only at eight outputs.
- ``write_ready`` is a core register, cleared at once by the partition's
  ``core_rst_n`` pin and on every edge of a write-side reset. While it is low,
  the LANE_CLK side (read side) is held in reset through a reset synchronizer,
  two DFFASRHQNx1 and two plain flops as for the other resets.
- The first plain flop of that synchronizer (``read_held_n``) is brought back
  into CORE_CLK by three flops. During a write-side reset the second and third
  are loaded with "not held", so the write side judges only samples taken
  after ``write_ready`` fell. A write-side reset lasts at least two core edges
  (four for the partition reset, two for a ``lane_rst_n`` of the specified
  width), so the first flop's sample from the reset's last edge is one.
- ``write_ready`` rises when the write side is out of reset and such a sample
  shows the read side held. The first plain flop samples the synchronizer's
  asynchronous stage, so once it reads held after ``write_ready`` fell, the
  read side is reset on every ``lane_clk`` edge from the next one until the
  synchronizer has taken the rise.
- The write side trusts its copy of the read pointer (``read_reset_seen``)
  from the first sample after the rise that shows the read side no longer
  held. The read side was reset at least one ``lane_clk`` edge before that
  flop rose and stays in reset for two more edges, so the copy then holds 0.
- The synchronizer's asynchronous stage rises on the second ``lane_clk`` edge
  that sees ``write_ready`` high, ``read_held_n`` on the third and the read
  side's reset ends on the fourth, or one edge later when the rise meets an
  edge. Its copy of the write pointer has then been sampled since the write
  side's reset.

While the pin is low, ``lane_valid`` and ``lane_data`` are held low at once,
and the LANE_CLK registers are reset from the third ``lane_clk`` edge after the
pin fell, for as long as ``lane_clk`` runs. A lane that has been disabled since
power-up, with ``lane_clk`` running, therefore has its read side reset. At its
first enable the partition reset takes gated edges 1 to 4 and the registered
reset edge 5, and ``write_ready`` rises on gated edge 8, once a ``lane_clk`` edge
has shown the read side held. The read side leaves reset on the fourth or fifth
``lane_clk`` edge after that, 30 to 50 ns after the enabling take by these
counts (28 to 44 ns at the 3.0 grade), and delivery starts at two outputs as
before. In the first cycle after
any reset ends, the write pointer is 0 and the read pointer is taken as 0 on the core
side, and on the LANE_CLK side the read pointer is 0, the delivery registers
are clear and ``lane_valid`` is low.

Timing exceptions
-----------------

Every exception in ``constraints/`` carries its reason beside it. In short:

- Crossings between clocks are bounded by ``set_max_delay
  -ignore_clock_latency`` of one core period, with ``set_false_path -hold``,
  because the clocks are asynchronous and meet only in synchronizers and FIFO
  words read behind a synchronized pointer.
- Reset pins are bounded the same way. They reach only reset synchronizers and
  the registers that they clear at once.
- ``scan_en`` is held by case analysis: 0 in ``func`` and 1 in ``shift``.
- In ``shift``, hold into a synchronizer's first stage and into D pins behind
  the ingest FIFO is not checked. Both are false by structure: the first stage
  drives only the next stage's D pin, and with ``scan_en`` at 1 every scan flop
  takes SI, so nothing captured there reaches a chain or a port.
- The 13 gate enables have no exception.

Clock trunk
-----------

``core_clk`` enters on the west edge at the spine's centre line. Placed buffers
carry it east to the die centre, where an H-tree splits it into eight branches
that end at the eight lane gates, each at its partition's ``core_clk`` pin. The
four bank gates sit beside their history SRAMs and drive only those three SRAM
clock pins. The trajectory gate sits at the H-tree root and drives a balanced
branch to the eight trajectory SRAMs. The top's own registers hang on a tree
tapped from the trunk, balanced so that registers on paths to and from the
partitions arrive near the partitions' mean flop arrival, which is about 345 ps
at SS (the trunk's 212 ps and the lane's own tree of 133 ps).

SRAM clock pins arrive about 100 ps before the top's registers at SS (about
245 ps), set by a buffer at each SRAM clock pin and short delay chains after the
gates. An SRAM clock much earlier than that fails hold on every read bit, since
the SRAM view is typical only and does not speed up at FF. One as late as the
registers fails the SRAM's own 50 ps of hold on every input at FF. The 400 ps
first planned here assumed registers at 550 ps. With SRAM clocks at 400 ps and
registers at 380 ps, 811 SRAM input pins missed hold at FF by up to 81 ps.

Each ``lane_clk`` pin is delayed to the arrival at its partition's ``core_clk``
pin, because shift mode drives one clock onto both pins and the lane's two trees
were balanced against each other. The core reset pin follows the trunk to the
lane gates' enable registers, which it clears at once.

Each gate's enable register sits beside its gate with nothing between its Q and
the EN pin, and its D is computed one cycle earlier. SE is ``scan_en`` on all
13 gates.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - budget at SS
     - limit
     - plan
   * - trunk, pin to partition ``core_clk`` pins
     - 245 ps
     - 220 ps
   * - spread at the eight partition pins
     - 30 ps
     -
   * - partition pin to flop
     - 350 ps
     - 300 ps
   * - pin to any flop
     - 595 ps
     -
   * - lane gate enable, wire left after clock to Q, ICG setup and derate
     - 0 ps or more
     - about 350 ps
   * - bank gate enable, same
     - 0 ps or more
     - about 255 ps

The lane gate figure is 904 + 220 (gate latency) - 550 (leaf latency) - 27 -
73 (clock to Q) - 85 (ICG setup) - 38 (derate) ps. Trunk wires run on M6 and M7
at minimum width with double spacing, because the width table allows only 32,
160 and 288 nm there.

Floorplan
---------

Two rows of four partitions sit either side of an east-west spine. The spine
holds two rows of ten SRAMs (each row: four trajectory SRAMs at their lanes'
columns and two history bank groups) with ingest at the west end, the
sequencer, hold registers and serializer at the centre, and the trunk.
Partitions are twice as tall as wide at 57% utilization, so 26,000 cells at
about 0.16 um2 give roughly 60 by 120 um. Plain channels are 12 um or less.
Partitions route on M1 to M6 and keep a third of the M6 tracks free for the
top; the top routes to M7, with power on M8 and M9. The gap between a partition
row and its SRAM row holds four placement rows between the two halos, for the
lane gates at the partition pins.

The outline was fixed at RTL freeze and is a goal of the specification at each
level (``die_area_um2``: 6,600 um2 for the lane, 92,000 um2 for the top). It is
derived from the synthesized cell area and the sizes below, in the floorplan
scripts of each level.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - rule
     - size
   * - lane core
     - cell area (3,481 um2) at 57%, height twice the width
     - 54.81 x 111.78 um
   * - lane margin, die to core
     - four placement rows
     - 1.08 um
   * - lane die
     -
     - 56.97 x 113.94 um, 6,491 um2
   * - partition rows
     - four lanes and three plain channels of 11.958 um
     - 263.75 um wide
   * - SRAM rows
     - two rows of 42.0 um SRAMs, each 5.40 um from its partition row
     - 94.80 um
   * - central strip
     - top cells at 45% of the spine's free rows, at least 10.8 um
     - 10.80 um
   * - top core
     - two partition rows, SRAM rows and strip
     - 263.75 x 333.48 um
   * - top margin, die to core
     - eight placement rows, outline on a 0.54 um step
     - 2.16 um
   * - top die
     -
     - 268.38 x 338.04 um, 90,723 um2

The lane die is 1.7% and the top die 1.4% below its goal.

Power
-----

The partition grid has M1 rails, straps on M2, M5 and M6, and pins on the M6
straps outside the third kept for the top. The top adds M5 and M6 straps in the
spine and an M8 and M9 mesh over the die, and reaches the SRAMs' M4 supply pins
through M5 macro grids. The static IR limit of 2.5% per rail is shared as 0.7%
in the partition and 1.8% at the top. The top is fed at points on the M9 straps
on a 50 um grid, and every SRAM counts 3 mW.

The M8 and M9 mesh carries no signals, so it is as dense as the kit allows:
straps 2 um wide (the widest) at a 6 um pitch on both layers, a third of each
layer for each rail. A bump is a 16 um pad over the straps of its rail
beneath it (two, or three where the pad's edges reach a third), and sign-off
feeds it at five points along each of them.

Lane power (release 2.0)
------------------------

Release 1.1's lane draws 17.72 mW at the workload (sign-off's power check, TT,
``test=workload``, mode ``func``). ``runs/power-1.rst`` breaks it down by
class and by unit from sign-off's per-instance power. Registers draw 9.79 mW,
the clock tree 2.81 mW and logic 5.12 mW. A register that takes no new value
still draws 1.16 uW at its clock pin, and one that does about 2 uW. Release 2.0
aims at 14.18 mW or less (20% below 1.1) with the function, the pins, the
outline, the latency and every other target of release 1.1 unchanged.

Where it goes
~~~~~~~~~~~~~

- The four gain rings draw 5.7 mW, and 6.8 mW with their share of the clock
  tree. Each turns all eight of its entries (512 registers) on every product,
  although a product uses one pair and each entry takes a new value once per
  instant. Their registers draw 4.30 mW and their three-way hold, load and
  turn multiplexers 1.43 mW.
- The staging file (1,536 registers) takes a new word on 24 cycles of a
  segment, at least 72 cycles, and holds on every other cycle behind enable
  multiplexers. It draws 1.78 mW, all at the clock pins, and 2.56 mW with its
  share of the clock tree.
- The four multiply-accumulators draw 6.4 mW, and 7.1 mW with the tree. Their
  registers take a new value on eight cycles of nine. The spine goes to zero in
  each cluster's idle cycle and back, so the operand registers and the partial
  products change twice an instant for nothing.
- The clock tree (160 BUFx12f) draws 2.81 mW, two thirds of it in its wires.
  It reaches 5,654 registers at every edge.
- The output FIFO and delivery draw 0.41 mW, the boundary registers 0.49 mW,
  the rest 0.1 mW. Leakage is 0.013 mW at TT and not worth a change.

Changes
~~~~~~~

**G1. Gain file as addressed entries behind clock gates.** Each cluster keeps
its eight gain and slope pairs in place, in entries 0 to 7, and a one-hot
pointer ``turn`` marks the entry in use. A head register holds the pair in use
at full precision (20-bit gains, 12-bit slopes) and feeds the ramp. The gain
operand registers of 1.1 stay, with their 1.1 behaviour: each is a copy of the
head's upper 12 gain bits, zero while ``loaded`` is low, so the head drives
only the ramp and the operands drive only the partial products.

.. list-table:: One cluster's edges (load at the end of its idle cycle)
   :header-rows: 1

   * - edge
     - entries
     - head
     - gain operands
     - ``turn``
   * - load
     - every entry takes its staged pair
     - staged pair 0
     - pair 0's gains
     - entry 0
   * - turn with ``turn`` at ``e``
     - entry ``e`` takes ramp(head)
     - entry ``e + 1`` (mod 8)
     - entry ``e + 1``'s upper gain bits, or zero while ``loaded`` is low
     - ``e + 1``
   * - neither
     - hold (gates closed)
     - hold
     - hold
     - hold

- Input ``i`` of an instant enters the multiply-accumulator in the cycle in
  which ``turn`` is at ``i`` and the operands hold pair ``i``'s gains, as in
  1.1, where the operand registers copy position 0 of the ring at the same
  edges.
- A load wins over a turn on the entries' data, the head, the operands and
  ``turn``, and one ``load`` net drives both the data select and the gates, as
  in 1.1. The lane's schedule never raises both; an assertion checks it.
- Reset is the registered partition reset ``reset_n``, never the output FIFO's
  write-side reset, which also carries ``lane_rst_n``. It sets ``turn`` to entry
  0, the operands to zero and ``loaded`` low, as in 1.1. Entries and head have
  no reset. While ``loaded`` is low the operands are zero, and the entries and
  the head may differ from 1.1's until the next load replaces all of them.
- Otherwise the head holds what 1.1's ring held at position 0, entry ``turn +
  k`` (mod 8) what it held at position ``k``, and ``turn`` counts turns since
  the load modulo 8, which is 1.1's ring offset. A formal miter proves this
  relation as its induction invariant.
- Clock gates (``clock_gate``, one per enable): entry ``e``'s gains behind
  ``load | (rotate & turn[e])``; all slopes of a cluster behind ``load``. Nine
  gates a cluster, 36 a lane. The test enable of every gate is ``scan_en``, so
  shift opens them all.
- Expected: the 1,280 gain registers are clocked on one cycle in nine and the
  768 slope registers once a segment; the three-way multiplexers become a two-way
  one (load or ramp) in front of the gain registers and none in front of the
  slopes; a one-hot 8:1 read multiplexer (64 bits, about 800 to 1,300 cells)
  feeds the head and the operands; 256 head and 32 pointer registers are added.
  From 6.8 mW to about 2.2 mW: **saves about 4.6 mW**.

**G2. Staging words behind clock gates.** Each of the 24 staging words gets
a clock gate enabled by ``accept && word_count == w + 1``, the condition that
writes it in 1.1, and takes ``word_data`` without a hold multiplexer. Its
contents are those of 1.1 in every cycle. Test enable ``scan_en``. The length
and count registers (48) stay as they are. Expected: from 2.56 mW to about
0.15 mW (24 gates at about 3 uW, the registers' data pins), **saves about
2.4 mW**, and 1,536 multiplexers fewer.

Together G1 and G2 should bring the lane to about 10.5 to 11 mW (-38%), with
60 clock gates and about 3,580 of the 5,654 registers behind them. Buffers that
the tree builder adds to balance the gated branches and new hold buffers come on
top. At half the estimated saving the lane would sit just under the target, so
the first layout is judged by its own power before sign-off, and G3 stays ready.

Held in reserve, each with its estimate, for a second attempt if the first
misses the target:

- **G3.** Hold each multiply-accumulator's operand registers (once, thrice and
  negated, 78 per cluster) in its idle cycle, behind a gate enabled one cycle
  ahead of ``busy[c]``: about 0.5 mW. It changes the multiply-accumulator's
  ports, and its equality with 1.1 holds only under the lane's schedule.
- **G4.** Smaller cells at the tree's leaves once most leaves sit behind
  gates, about 0.3 to 0.8 mW, in the layout only.
- **G5.** The output FIFO's eight entries behind gates: about 0.35 mW. Not
  taken first, because it is the unit whose reset order release 1.1 proved.

Not taken: the multiply-accumulators' pipeline registers behind gates
(written on eight cycles of nine; the gate would save a ninth of their clock
power and sit on the lane's limiting paths), and Vt swaps (leakage is 0.07%
of the lane's power at TT).

Timing and area
~~~~~~~~~~~~~~~

- The lane's limiting paths in 1.1 are the complex sums (+22.5 ps at SS,
  partial products to ``product_i``), then the gain operands into the partial
  products (+28.5 ps), then the ring's ramp (+32.5 ps, ``acc_q[0]`` to
  ``acc_q[7]``). G1 keeps the operand registers and their loads as they are,
  and the ramp between registers (head to entry ``e``), with eight entries on
  its output instead of one and no hold multiplexer. If the ramp misses, its
  result is registered and entry ``e`` is written one cycle later, which the
  load-first rule already covers.
- Gate enables come from ungated registers through at most four gates
  (``take`` through ``load``; ``busy`` and ``turn``; ``word_valid``,
  ``staged_full`` and the ``word_count`` compare), with about 500 ps to spare at
  SS. Each enable is timed at SS and FF in both modes with no exception, and the
  SDC of each mode sets a clock-gating margin.
- The tree is built through the gates (the builder balances gated branches
  against the rest). Insertion must stay within 350 ps inside the partition
  (1.1: 145.5 ps) and skew within 80 ps (1.1: 5.7 ps in func, 43.4 ps in shift).
  The top's registers and its ``lane_clk`` pin delays were balanced against the
  1.1 lane's tree. The review asked for the boundary registers' mean clock
  arrival within 10 ps of 1.1's; the gated branches put it 27 ps later at SS
  (169 ps against 143 ps), and flat timing with the 2.0 lane found the boundary
  paths with over 70 ps of hold and 120 ps of setup, so that target was
  dropped and flat timing decides whether the top keeps its layout. The
  LANE_CLK tree stays balanced to the new core tree, about 25 ps ahead of it.
- The output FIFO's handshake takes LANE_CLK data on a plain CORE_CLK flop
  (``read_held_n_at_write[0]``). At the top a partition's ``lane_clk`` pin
  arrives well before its ``core_clk`` pin in shift, which the lane's
  constraints do not see, so the lane holds that flop's data pin to 45 ps of
  hold, as release 1.1's ECO did.
- Short paths into gated registers (``word_data`` into the staging words,
  staged slopes into the entries) may need hold buffers at FF; 1.1 has 961
  (0.23 mW). Their count is reported against 1.1.
- Cells: G2 removes about 1,536 multiplexers; G1 replaces 2,048 three-way
  multiplexers by 1,280 two-way ones and about 1,000 read multiplexer cells, and
  adds 288 registers and 36 gates. The outline (56.97 x 113.94 um, 67%
  utilization after the tree in 1.1) stays.
- Scan: heads and pointers are core-clock flops on chains 0 to 3, whose lengths
  change; the gates' latches are on no chain. The lane is stitched afresh, so
  ``write_ready`` stays off the chains (it has no scan twin), the first stage of
  its handshake synchronizer stays plain like every first stage, the two later
  stages join a chain, and ``reset_for_lane_n``, which 1.1 kept for the chains'
  order, is gone.

Checks
~~~~~~

- Each changed unit is shown equal to its 1.1 version at its ports, with
  ``scan_en`` low, by a SymbiYosys miter: the gain ring from any state after a
  reset, the segment unit from equal states (its staging words have no reset,
  in 1.1 as in 2.0), and the whole lane over a bounded run from power-up. The
  check fails on a wrong copy.
- The locked testbench, mutants and coverage, gating and partition pin checks,
  scan shift through every chain with every gate open, the four-state check and
  the output FIFO's formal check, on the 2.0 RTL and routed netlists.

Speed grade (release 3.0)
-------------------------

Release 3.0 is a faster grade of the same block. Every functional clock is 10%
faster, SCAN_CLK stays at 100 MHz, and the nine-cycle schedule stays, so each lane delivers 1216.512 / 9 = 135.168
Msps. The function, the cycle counts, the clock ratios and every other target
of release 2.0 stay. The limits of the specification bound each period from
above, so the grade's constraints meet them, and the grade's periods are goals
of the 3.0 sign-off configurations. The testbench runs at the specification's
clocks (122.88 Msps), and the grade's throughput follows from the same
schedule.

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - clock
     - 2.0
     - 3.0 grade
     - crossing bound at the grade
   * - CORE_CLK
     - 1105.92 MHz, 0.9042 ns
     - 1216.512 MHz, 0.822 ns
     - 0.822 ns
   * - IN_CLK
     - 307.2 MHz, 3.255 ns
     - 337.92 MHz, 2.9593 ns
     - 0.822 ns
   * - LANE_CLK0 to 7
     - 122.88 MHz, 8.138 ns
     - 135.168 MHz, 7.3982 ns
     - 0.822 ns
   * - SCAN_CLK
     - 100 MHz
     - 100 MHz
     - 0.822 ns

Uncertainties, derates and the top's port delays (probe 1.5 ns, frame strobe
360 ps, status 400 ps, lane outputs 3.7 ns) stay in nanoseconds as they were,
because the outside logic is the same. Latency stays seven core cycles or
fewer, which is 5.75 ns at the grade.

Where the time goes
~~~~~~~~~~~~~~~~~~~

``runs/speed-1.rst`` times both routed 2.0 layouts, unchanged, with the grade's
constraints (sign-off's timing groups, SS and FF with 5% derates), and flat.
Nothing but two items misses, and the margins are thin:

- Lane, between registers: +4.5 ps at SS, the complex sums of the
  multiply-accumulators (partial products into ``product_q``). Lane ports:
  +42.3 ps, trajectory data into its boundary register, with the top's 544 ps
  (below). Crossing bounds: +11.1 ps, ``ctrl_enable`` into its LANE_CLK
  synchronizer. Reset recovery: +14.9 ps.
- Top, between registers +76.6 ps; ports +0.2 ps (``frame_strobe`` into the
  sequencer's slot and idle registers, behind two hold buffers); partition
  pins +71.0 ps; SRAM pins +146.4 ps (typical view, 10% derate); 13 gate
  enables +342.5 ps setup, +126.1 ps hold at FF.
- The top fails the minimum period of the lane's view (877.9 ps at SS against
  822 ps). The 2.0 view was written with the 2.0 constraints, so the grade
  needs a lane laid out and characterized at the grade.
- Flat: ``frame_strobe`` to the sequencer misses by 18.5 ps. Flat timing counts
  the port delay from the mean arrival over every flop of the die, which the
  partitions' flops dominate (380 ps at SS), while the top alone counts it from
  its own registers. The same path reads 18.7 ps worse flat.
- Hold at FF is as in 2.0 (lane +11.1 ps, top +16.8 ps), since hold does not
  depend on the period. Lane gate enables: +296.8 ps setup, +103.7 ps hold.

Port budgets
~~~~~~~~~~~~

A CORE_CLK port of the lane joins a top register and a lane boundary register
in one core cycle: 822 - 27 = 795 ps after setup uncertainty. Release 2.0 gave
the top 600 of 877 ps and the lane 277. At the grade the top keeps the same
share, 544 ps, and the lane 251 ps. On the 2.0 layouts the lane's worst port
path (trajectory data to its boundary register) takes 209 ps, which leaves it
42 ps. The top's side is not measured alone, since the top is timed against the
lane's view, but flat timing finds every boundary path with at least 180 ps of
setup at the grade (spine data), so the two sides together leave that much.
``traj_ready`` and ``stat_*`` leave the lane with the same split. Scan ports
keep 40% of their clock's period on the outside. Crossing and reset bounds are
one core period at the grade, 822 ps, in both modes.

``ctrl_enable`` is split 450 ps outside and 345 ps inside. It feeds only the
LANE_CLK synchronizers, and their bound of 822 ps counts the input delay from
the core clock's mean arrival (about 186 ps at SS), so with 544 ps outside the
lane had 92 ps for the path and the recovery time at SS in func. In shift the
same pins need about 60 ps of path at SS for removal, and two hold buffers at
FF. With 450 ps outside the window is 186 ps wide. The top drives the pin
straight from a register of its lane control.

Changes
~~~~~~~

**K1. Synthesis and repair at the grade.** Synthesis, placement and repair
read the grade's constraints, so the sums and operand paths that set the
lane's +4.5 ps are sized for 0.822 ns. A first lane run at the grade (lane
run 1 in ``runs/speed-3.0.rst``) met +107.0 ps between registers, +48.9 ps at
the ports and +44.5 ps at the crossing bounds at SS. No RTL change is needed,
so no unit changes its cycle timing and the latency table above stands.

**K2. Port budgets** as derived above, in ``constraints/lane_func.sdc`` and
in the lane's configuration.

**K3. Crossing holds in shift.** Lane run 1 failed removal at
``enable_port_sync.second`` (-10.3 ps at SS) and hold at the first stage of
``enable_sync`` (-2.3 ps at FF), both from ``ctrl_enable`` in shift, where the
port counts from the scan clock's mean arrival and the pins are clocked by the
LANE_CLK tree. The flow repairs hold in functional mode, where these are
crossings without a hold check. The list of crossing pins that the flow holds
to a margin with buffers at the flop (2.0: the handshake's first stage,
45 ps) gains the three ``ctrl_enable`` pins at 15 ps, judged on the worst
slack over both modes. Lane run 2 showed that the buffers do not fit in the
enable's crossing bound with 544 ps outside (recovery -24.6 ps at SS), which
is why the enable's port gets its own split (above). The first stage of
``enable_sync`` is exempt from hold in shift only for paths from registers
(the exception names ``all_registers``), so the hold from the port is timed.

**K4. The top against the 3.0 lane.** The top is laid out again at the grade
against the 3.0 lane's abstract and views, so the trunk, the 13 gates and the
register tap are balanced to the new lane's tree by the same scripts. The
partition slots, the SRAM rows and the lane's pins stay: no path needs them
moved. The top's setup repair keeps a 20 ps margin, which covers the 18.7 ps
that flat timing reads on the top's port paths. Expected: the lane view's
minimum period near 790 ps (lane run 1's view gives 792.6 ps), and the top
above +20 ps at SS.

**Not taken.** RTL retiming, useful skew, placing gated registers beside their
gates, and a wider SLVT share. K1 leaves the lane with over 90 ps between
registers and the top with 76 ps before repair, so none of them has a path to
fix. Each stays in reserve should a run miss.

The lane's view gives a minimum period for ``core_clk`` that the top holds
against its own period. The view's writer takes it from the register paths
with the setup uncertainty and with the extra pessimism by which the layout
tool aims its timing at sign-off, so it sits 60 to 70 ps above what the lane's
sign-off slack implies (2.0: 877.9 ps against 904.2 - 86.7 = 817.5 ps; lane
run 3: 796.9 ps against 822 - 95.2 = 726.8 ps, and 731.0 ps with that
pessimism turned off). The view, not the lane's own slack, therefore sets the
lane's margin at the grade: 25.1 ps in lane run 3.

Budgets
~~~~~~~

- Hold does not change with the period, but faster cells from K1 shorten
  short paths, so hold buffers may rise. The lane keeps its 10 ps margin at FF
  and the top its own, and flat timing judges the boundary.
- SLVT: lane run 1 has 12.2% SLVT cells (limit 28% at each level and over the
  chip). IR drop grows with the clock and the larger cells: the 2.0 figures at
  the specification's clocks (lane 0.34%, top 0.82%) have over half of each
  limit in hand, and sign-off measures the grade's power at the bench's
  clocks, so the drop it reports is that of the slower clocks. The grade's
  figure scales power by 1.1 as an estimate.
- Clock trees are rebuilt at the grade with the same limits: insertion 595 ps
  pin to flop and 350 ps inside a partition, spread 30 ps at the partition
  pins, skew 80 ps inside and 100 ps across the boundary in both modes. Each
  ``lane_clk`` pin delay is set again by the top's flow from its partition's
  ``core_clk`` pin arrival with the 3.0 lane's view.
- Gate enables at the grade: the lane gate's figure of the trunk budget table
  becomes 822 + 220 - 345 - 27 - 73 - 85 - 38 = 474 ps with the registers'
  leaf latency of about 345 ps (the table's 350 ps assumed 550 ps and 904 ps),
  and the bank gate's about 173 ps. The gate reports judge them on the layout.
- Synchronizers into CORE_CLK lose 82 ps of resolution time. Release 3.0 had
  no failure-rate limit. Release 3.1 sets one (Synchronizer failure rate) and
  judges it on its layout. Every synchronizer keeps at least two flops, and the
  Gray pointers and the handshake three.
- Power and the drop it causes are measured at the testbench's clocks. Dynamic
  power scales with the clock, so the grade's figure is estimated as 1.1 times
  the dynamic part, and the drop likewise.

Spare cells (release 3.1)
-------------------------

Release 3.1 is release 3.0 with spare cells in both levels, so that a small
functional or timing fix after tape-out can be made on the metal and via
layers alone. The RTL, the pins, the outlines, the partition slots and the SRAM
rows stay as at 3.0, and every 3.0 target holds at the grade.

Mix
~~~

The reference is release 1.1's reset-order fix (``runs/eco-1.1.rst``), the one
functional fix this block has needed. It added one DFFASRHQNx1, three
DFFHQNx1, two NAND2, one OAI21, one INV, one AND2, one TIEHI and nine BUFx2 for
hold. An island holds that fix's logic, with NOR2, AOI21 and XOR2 added for the
dual and parity forms:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - serves
   * - ``DFFASRHQNx1_ASAP7_75t_R``
     - 1
     - a register cleared or set at once, a reset synchronizer stage
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 2
     - plain registers, the flop that synthesis maps to, a synchronizer stage
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a register that a fix can stitch into a scan chain
   * - ``ICGx4_ASAP7_75t_L``
     - 1
     - a clock gate, the cell of the lane's gated registers
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - logic
   * - ``AOI21x1``, ``OAI21x1``, ``XOR2x1``
     - 1 each
     - logic
   * - ``INVx1``
     - 2
     - logic, inversion
   * - ``BUFx2``
     - 4
     - hold delay and repeaters
   * - ``TIEHIx1``
     - 1
     - a constant 1, for an unused set or reset pin
   * - ``TIELOx1``
     - 1
     - the island's tie net, not a spare

The reference fix maps onto one island as follows: its three registers on the
two DFFHQNx1 and the SDFHx1 (SE on the tie net acts as a plain flop), the AND2
as a NAND2 and an INV, and the third NAND2 as the OAI21 with one OR input left
on the tie net. Its nine hold buffers take the four of its own island and
those of the next two. Hold buffers gain from distance, and spare inverter
pairs serve as delay too. Every combinational spare is RVT, the flavour of the
flow's three with the least leakage. A fix cannot change a cell's threshold
voltage, since that is a base layer.

Reach and spread
~~~~~~~~~~~~~~~~

A fix that puts a spare at distance D from a path adds about 2D of wire: the
path's driver reaches out to the spare and the spare drives back. At SS a
NAND2x1 or any x1 gate adds 6.5 ps per fF, and the signal wire of the kit's
estimate carries 0.173 fF and 32 ohm per um, so with an x1 gate at each end the
added wire costs about 2.25 ps per um of D, plus 0.0056 D\ :sup:`2` ps, plus
about 4 ps for the spare's input pin. The spare's own delay belongs to the
fix's logic, which the new RTL sets, and is not counted. The reach is the
distance whose wire fits in the setup margin that release 3.0 left:

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - level
     - 3.0 worst setup, sign-off
     - reach D
     - added wire at D
   * - lane
     - +38.4 ps (a port path)
     - 14 um
     - 36.6 ps
   * - top
     - +51.7 ps (flat +58.0)
     - 20 um
     - 51.2 ps

The lane's register paths have more room at sign-off (+83.9 ps in release
3.0), but the lane's timing view carries the layout tool's extra pessimism,
and its minimum period left only 18.0 ps under 822 ps. A fix on one of the
lane's few register paths near that minimum can use only about 5 um of wire,
or must come with a new view that the top accepts.

The reach prices a spare beside an existing path. A fix whose new paths run
farther than that, across the level, can't be carried on these spares: each
stage is an x1 gate or a BUFx2 driving tens of microns, and the metal-only
trial of release 3.2 measured 60 to 200 ps a stage at SS, six buffers taking
720 ps over about 190 um. Such a path is costed by its stages at that rate,
not by the 2.25 ps per um of wire above, and a fix that needs it is made in
the base layers. The island mix and the placement rules stay as at 3.1.

Every register of a level lies within D of a full island, by Manhattan
distance to the island's centre. The spare stage runs after the scan stitch
and before detailed placement, and finds everything by query:

- A grid over the core sizes cells so that half a cell's width plus half its
  height stays within D less 1 um for legalization.
- Each grid cell with registers gets an island near the centroid of its
  registers, at the spot of lowest placed density within a few microns. A
  micron of distance weighs as much as half a square micron of placed cells.
- An island stays clear of macros, partitions and their halos, of placement
  blockages and of other islands, and lies on placement rows. At the top this
  leaves the spine, the channels between SRAMs and the rows beside the
  partitions, never a partition slot.
- An island is 2.0 um wide in six rows, 4.0 um in three, or 1.45 um in eight.
  The narrowest fits the narrowest channel between two SRAMs' halos (1.49 um),
  and the widest the four rows between a partition row and its SRAM row.
- Registers still beyond D less 1 um, as in a channel whose own island had to
  move out, get an island of their own near their centroid. The stage stops
  if no island fits within reach of a register.
- At the top, the clock tree stage later moves each lane gate's enable
  register into the first row past its partition's halo, beside the
  partition's ``core_clk`` pin. From release 3.2 the stage counts that place,
  and a point 3 um to its left, as registers for reach. The 3.2 top's first
  layout without this rule left lane 4's enable register 33.07 um from the
  nearest island, which the spare report failed (3.1 had come within 19.87
  um).
- In the lane, islands avoid the taps and stay firm through detailed
  placement, so other cells move out of them. At the top they are legalized
  with the rest, because firm islands there cost setup and over 300 cells in a
  trial (``runs/spares-3.1.rst``).

The number of islands follows the placement, one for each grid cell that holds
a register, and more only where reach demands it. The 13 x 19 grid of the top
has 80 cells holding registers in the 3.1 placement and 79 in the 3.2
placement. The placer left six of 3.1's cells without a register (2 to 24
registers each in 3.1) and put registers into five cells that 3.1 left empty
(2 to 38 each). 3.1 needed no island for reach. 3.2 needs one, beside lane 4's
``core_clk`` pin, for that lane gate's enable register (below), so it has 80
islands again. The plan promises the reach, not a count.

The counts, areas, utilization and leakage of the 3.1 layout are in
``runs/spares-3.1.rst``. The specification's cell ceilings (52,000 for the
lane, 28,000 for the top) are judged by sign-off on the synthesized netlist,
which holds no spare. We keep the top's placed cells, spares and hold buffers
included, under 28,000 as well.

State
~~~~~

- Every input of a spare, clock pins included, is on its island's tie net,
  driven by the island's TIELOx1, never by a rail. Outputs are left open.
- Spares are added after the scan stitch, so no chain reaches them. The
  placement gate accepts their clock pins as unclocked only where they sit on
  a tie net.
- Gates, tie cells and tie nets are marked dont-touch, which keeps repair and
  buffer removal away. Spare flops and the clock gate are not, because the
  clock tree builder stops on a dont-touch flop. Their clock pins are tied, so
  the tree does not reach them, and no step of the flow removes a cell without
  a load. The spare report counts every island's cells on the routed layout.
- Spares are placed, legalized and routed like any cell, so the DRC and LVS
  checks see them as they see the rest. The kit has no antenna rules. The tie
  nets are short and load only gates.
- Equivalence with the RTL sees cells that drive nothing and registers that
  nothing reads, which change no output. The spares' stuck-at faults cannot be
  tested and are counted apart in any fault run.

A metal-only fix
~~~~~~~~~~~~~~~~

A fix on this base changes no cell, moves none and adds none:

1. The RTL is changed and synthesized. The changed registers' fan-in cones are
   taken from the new netlist and mapped by hand onto the spare types, since
   no tool computes a functional patch.
2. Each cone is built from the islands nearest to where its inputs and outputs
   are. The fix session clears dont-touch on the spares and tie nets it uses.
   Spare inputs leave the tie net for the patch's nets, an unused set or reset
   pin goes to the island's TIEHI, and spare outputs drive the patch's loads.
   A used spare register takes its RTL register's name and the replaced
   register a spare's name, so that equivalence, the crossing and hold-margin
   lists and the scan exclusions still find the live cell. A spare clock gate
   takes ``scan_en`` at its test enable, and a spare register joins the leaf
   net of its RTL register's clock gate. The replaced logic is cut off at its
   outputs and stays in place without loads.
3. On the routed database, with the fillers in place: incremental global
   routing, the wires of every net whose pins changed removed, and detailed
   routing. No command that adds, resizes or moves a cell runs. The router
   moves neighbouring wires, so unchanged nets are held as special nets from
   the DEF and the changed nets' wiring is spliced back. The lane's reserved
   M6 bands are applied again as obstructions. Hold is mended with the spare
   buffers of nearby islands.
4. The layers that change are the routing layers and their vias: V1 to V5 and
   M2 to M6 in the lane, V1 to V6 and M2 to M7 at the top. A connection to a
   spare's M1 pin adds a V1 on it, whose M1 enclosure must lie inside the pin.
   The front-end layers, M1, and the M8 and M9 power mesh stay, because every
   cell and the rails stay where they are.
5. Equivalence with the new RTL, sign-off, the views and the GDS are redone.
   A lane fix changes the lane's GDS, netlist, SPEF and Liberty, and the top's
   GDS where the lane sits. LEF and pins stay.

Such a release carries a frozen table that ties it to this base, with goals of
no cell added, none removed and none moved:

.. code-block:: toml

   [frozen]
   start = "the release 3.1 routed DEF of the level"
   keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
   layers = ["M1"]                       # held with the cells: the cells' own shapes and the rails
   except = ["spare_*"]                  # spare registers that the fix clocks join the tree
   reason = "metal-only fix on the spares of release 3.1"

We read ``layers`` as the layers that ``base_layers`` holds, from sign-off's
description of the check. The metal-only trial of release 3.2 (below)
confirmed that reading, but sign-off counts a V1 on a spare's M1 pin as a change of M1, so a
fix on these spares holds the power mesh layers (M8 and M9) instead of M1. A
spare flop that takes its RTL register's name counts as one cell removed and
one added, and goes under ``except`` by its spare name.

Clear mask (release 3.2)
------------------------

A clear-status packet names the sticky bits that it clears, so that the
controller clears exactly the bits that it has read (``interface.rst``, Clear
mask). In ``top_status`` bit ``b`` clears on ``clear & mask[b]``, and the
parser gives the mask as all ones where the header's [20:0] is zero.

The fix is made in the base layers. The top is laid out again from the 3.2 RTL
at the grade, with release 3.1's floorplan, pins, power grid, trunk, gates and
spare plan, against the 3.1 lane's views and GDS. Every layer of the top
changes, and the lane does not change at all. The top's ports, pins, pin order
and outline are those of 3.1, so the chip's floorplan and the top's LEF pins
stay.

A metal-only fix on the routed 3.1 top was built first, by the procedure
above, and missed the grade (``runs/eco-3.2.rst``, at commit ac12577). It
kept every cell, proved equivalent to the new RTL and held every frozen item,
but all 21 sticky registers missed setup at SS by 325 to 1,024 ps over seven
forms of the plan. The fix adds a 21-bit zero test of the header and a mask
bit to each sticky register, new paths of up to 165 um from the head
registers across the top, and the spares that carry them are x1 gates and
BUFx2 in islands 20 to 40 um apart, at 60 to 200 ps a stage at SS. A clear
that acts a cycle or two after its parse was not taken either. It changes the
clear timing of 3.1 for every sender, and the mask would still have to be held
after the head register takes its next word, which needs more spare flops near
the head registers than one an island.

Scan
----

Every flop but the synchronizers' first stages, the reset synchronizers and
``write_ready`` (asynchronous set, no scan twin) is a scan flop (SDFH, which has
QN only, so chains invert). In capture, ``write_ready`` holds an unknown value
unless ``core_rst_n`` is held low, so test patterns treat it as an X source for
the read side's reset and ``read_reset_seen``. Every clock gate takes
``scan_en`` at its test enable, so shift clocks every flop behind a gate; in
capture each gate follows its functional enable. Chains stay within one clock
domain and hold 3,000 flops or fewer: four CORE_CLK chains and one LANE_CLK
chain per partition, two CORE_CLK chains and one IN_CLK chain at the top. Flops
are swapped after the floorplan and stitched by location after the first global
placement. The lane of release 2.0 is stitched afresh, so its chain lengths
differ from those of releases 1.0 and 1.1.

No chain ends on a stage of a synchronizer. A chain that would end on one ends
on its last other flop instead, because the scan output would otherwise load a
stage that must feed its next stage alone. The stitch finds the later stages as
flops of the same clock that an earlier stage feeds through buffers and
inverters.

Verification
------------

The reference model (``model/``) is written from these notes and computes every
lane's outputs from a beat stream. The top testbench (``tb/``) drives beat
streams, compares every delivered output with the model bit for bit, and checks
the status bits. Its runs:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - content
   * - workload
     - all lanes, 20% configuration traffic, segment changes; prints ``FIGURE
       lane_msps`` (the slowest lane's outputs per microsecond at its pins)
   * - disabled
     - six lanes disabled from reset on; the two running lanes bit-exact
   * - resets
     - each reset alone in mid-traffic, one with its clock stopped, and a beat
       in the first accepted cycle after each
   * - delays
     - delays 0 and 1023 right after reset, and delays changed in traffic
   * - segments
     - segment boundaries, underrun, dropped segments (IN_CLK reset in
       mid-packet, full queue, short length, header in a segment)
   * - enables
     - a lane disabled and re-enabled in traffic, also during a transfer
   * - strobe
     - strobe early, late and missing, and a second strobe in the idle cycles
       that a late one added
   * - fifos
     - output FIFO overflow on every lane (its clock stopped), underflow, the
       start levels of the ingest and output FIFOs, ingest overflow
   * - full
     - every output FIFO filled to exactly its depth with its clock stopped,
       twice, the second time across the write pointer's wrap; every output
       delivered and no overflow flagged (added in release 3.0; the eight runs
       above are locked)
   * - restart
     - lane 0 disabled and enabled again six times in traffic, checked
       bit-exact while it runs (added in release 3.1)
   * - clear_mask
     - clear-status packets with masks: each global bit cleared alone while
       the others are set, zero and full masks, bits above the mask, a segment
       dropped by the clear header itself with its bit named and unnamed, a
       clear as the first beat after each reset, a clear dropped at a full
       ingest FIFO, clears inside an underrun window, and every lane bit
       cleared alone, each of the 21 bits also with all the others set
       (added in release 3.2, with the run clear_lanes merged into it in
       release 3.3)

Every run compares the whole status word with the run's status trace at every
core edge (release 3.3). The edges that the bench places from its own ports,
a strobe outside slot 0, a reset's fall and release, and the first beat
dropped behind a held instant, are checked on the edge that the interface's
Status timing gives, and ``status_ready`` on every edge. Any run takes the
speed grade's three clock periods with ``+clocks=grade``. The top's twelfth run is the workload at the
grade, which prints ``FIGURE lane_msps_grade``.

A separate test of ours probes inside the design: with six lanes disabled from
power-up through reset, their partition ``core_clk`` pins never toggle, while
the two running lanes stay bit-exact.
