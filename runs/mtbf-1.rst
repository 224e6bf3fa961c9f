Synchronizer failure rate
=========================

The plan limits the synchronizers of the four-block chip to one failure in
10,000 years at SS with every clock at the grade's period (section Clocks,
modes and resets, Synchronizer failure rate). Each of a block's 128
synchronizer bits has a share of one failure in 5.12 x 10^6 years. We
characterized every first-stage cell with the kit's SPICE models, took the
resolution times from the routed layouts, and computed the rate of every bit.

The study ran first on the release 3.0 layouts, with ``t_r`` taken from the
first stage to the next only, as the plan then said. Every synchronizer into
CORE_CLK missed its share, and the chip came out at about once in five days.
Two changes followed, both before the 3.1 layouts:

- The plan now counts ``t_r`` along the whole chain, up to the flop whose
  output logic first reads. A chain of n flops leaves n - 1 periods less their
  overheads, which is the usual estimate for a multi-flop synchronizer. Under
  the first wording a third stage could never help, although the plan named it
  as the remedy. The 10,000-year limit and the even split stay as they were.
- Counted that way, the one bit of 3.0 still under its share was the ingest
  overflow toggle (two flops, one change per ``in_clk`` cycle at most, once in
  0.31 years). It now crosses in three flops (``rtl/top_ingest.sv``). The
  change was reviewed with only the specification and the unit to read, the
  locked testbench passes on it (sign-off's bench check, 22 of 22 items), and
  the interface gives the flag's latency of three to four core cycles and the
  one case that a probe reset can hide (``doc/design_review.rst``, rows X1 to X9).

On the 3.1 layouts every bit meets its share, and the chip fails once in
4.6 x 10^10 years. The table comes from ``make mtbf`` on the development build
of 3.1 at commit 3652868, whose routed layouts the release run rebuilt (see
``runs/release-3.1.rst``).

The characterization ran ``make mtbf-cells`` with four ngspice processes of one
thread each, about 40 minutes on the shared machine, and a second full run
reproduced ``cells.json`` byte for byte. Each path session takes 4 to 6 s on 4
threads. ``make test-mtbf-bad`` shows the table failing each of six bad inputs
for its own reason, and ``make test-mtbf-paths-bad`` the path session stopping
on a SPEF without a first stage's net and on a level without a SPEF.

Characterization
----------------

The path query (below) found four first-stage cells in the two netlists. They
are ``DFFHQNx1_ASAP7_75t_R`` (most data synchronizers), ``DFFHQNx2_ASAP7_75t_R``
(the ingest FIFO's read pointer into IN_CLK, sized up by repair),
``DFFHQNx3_ASAP7_75t_L`` (the lane enable's copy into LANE_CLK) and
``DFFASRHQNx1_ASAP7_75t_R``. The last is released at RESETN with D high in
every reset synchronizer and in the enable's port copy, and at SETN with D low
in the ingest's live flag (``in_live_first``).

- Each cell's extracted netlist and the BSIM-CMG models are read from the kit
  at run time. The copy under ``build/`` renames the devices for ngspice's
  compact-model interface and drops their width, which the fin count replaces.
  ngspice ignores three parameters of the kit's model cards (``version``,
  ``coremod``, ``capmod``) with a warning.
- SS is the SS models at 0.63 V and 100 C, TT the TT models at 0.70 V and 25 C.
- Inputs are linear ramps. The clock has a 40 ps slew (10 to 90 %), above the
  8 to 36 ps that the layouts show at the first stages. D and SETN move with
  70 ps (layouts 11 to 68 ps) and RESETN with 40 ps (layouts 12 to 159 ps, see
  below). QN drives 2 fF on the x1 flop, 5 fF on the x2, 10 fF on the x3 and
  3 fF on the set/reset flop (layouts 0.54 to 8.5 fF).
- A first clock edge loads the old state, and the pin under test moves near the
  second edge. The offset is the time from the pin's 50 % crossing to the
  clock's. A bisection from ±200 ps narrows the offset between capture and miss
  to 1e-20 s, then a grid of four points a decade runs from 1e-20 to 1e-11 s past
  that critical offset on the capturing side.
- Clock to Q runs from the clock's 50 % crossing to QN's last 50 % crossing.
  QN must end within 5 % of the supply of its old or its new level, otherwise
  the run is extended from 500 ps up to 4 ns after the edge. No run stayed
  unresolved.
- The fit is ``t_cq = t0 - tau ln(offset - critical offset)`` by least squares
  over the steady part of the curve. That part is the steepest run of four grid
  steps whose slopes agree within 5 %, with the steps beside it that stay within
  5 % of its slope. Above it the slope still rises towards the nominal delay,
  and below it the simulator's own error scatters the steps.
- The window of offsets, on both sides of the critical one, whose resolution
  takes longer than the nominal clock to Q plus ``t_r`` is
  ``T_w exp(-t_r / tau)``, so ``T_w = 2 exp((t0 - t_cq,nom) / tau)``. The
  nominal clock to Q is taken at 200 ps of setup.

.. list-table::
   :header-rows: 1
   :widths: 24 10 6 9 9 9 18 12 8

   * - cell, event
     - corner
     - tau (ps)
     - T_w (ps)
     - t_cq,nom (ps)
     - fit range past the critical offset (s)
     - residual RMS / max (ps)
     - points
     - runs
   * - DFFHQNx1_R, D rises
     - SS
     - 21.08
     - 4.22
     - 100.9
     - 3.2e-17 to 5.6e-14
     - 0.31 / 0.69
     - 14
     - 77
   * - DFFHQNx1_R, D falls
     - SS
     - 21.29
     - 2.97
     - 98.0
     - 1.0e-18 to 1.8e-15
     - 0.33 / 0.60
     - 14
     - 80
   * - DFFHQNx2_R, D rises
     - SS
     - 22.12
     - 3.09
     - 128.8
     - 1.0e-17 to 5.6e-15
     - 0.31 / 0.60
     - 12
     - 79
   * - DFFHQNx2_R, D falls
     - SS
     - 21.67
     - 2.42
     - 115.7
     - 1.0e-18 to 3.2e-15
     - 0.32 / 0.66
     - 15
     - 87
   * - DFFHQNx3_L, D rises
     - SS
     - 12.72
     - 1.83
     - 113.1
     - 1.8e-17 to 1.8e-15
     - 0.16 / 0.26
     - 9
     - 75
   * - DFFHQNx3_L, D falls
     - SS
     - 12.64
     - 2.87
     - 102.9
     - 1.8e-18 to 1.0e-15
     - 0.15 / 0.31
     - 12
     - 75
   * - DFFASRHQNx1_R, RESETN released
     - SS
     - 21.85
     - 17.92
     - 125.6
     - 1.0e-15 to 1.0e-12
     - 0.26 / 0.61
     - 13
     - 97
   * - DFFASRHQNx1_R, SETN released
     - SS
     - 24.67
     - 33.76
     - 116.9
     - 1.8e-18 to 3.2e-14
     - 0.46 / 0.93
     - 18
     - 100
   * - DFFHQNx1_R, D rises
     - TT
     - 13.03
     - 2.20
     - 67.6
     - 5.6e-19 to 1.8e-14
     - 0.19 / 0.44
     - 19
     - 75
   * - DFFHQNx1_R, D falls
     - TT
     - 12.99
     - 2.20
     - 67.5
     - 1.0e-18 to 3.2e-15
     - 0.19 / 0.42
     - 15
     - 75
   * - DFFHQNx2_R, D rises
     - TT
     - 13.44
     - 1.77
     - 84.9
     - 5.6e-18 to 3.2e-14
     - 0.27 / 0.57
     - 16
     - 75
   * - DFFHQNx2_R, D falls
     - TT
     - 13.59
     - 1.30
     - 79.6
     - 1.8e-19 to 3.2e-16
     - 0.31 / 0.63
     - 14
     - 75
   * - DFFHQNx3_L, D rises
     - TT
     - 7.89
     - 0.87
     - 77.1
     - 3.2e-18 to 5.6e-16
     - 0.11 / 0.21
     - 10
     - 75
   * - DFFHQNx3_L, D falls
     - TT
     - 7.98
     - 1.87
     - 73.5
     - 1.0e-18 to 1.8e-16
     - 0.08 / 0.13
     - 10
     - 75
   * - DFFASRHQNx1_R, RESETN released
     - TT
     - 13.77
     - 14.35
     - 82.8
     - 3.2e-16 to 1.0e-12
     - 0.15 / 0.32
     - 15
     - 75
   * - DFFASRHQNx1_R, SETN released
     - TT
     - 15.13
     - 26.53
     - 79.6
     - 3.2e-18 to 3.2e-14
     - 0.22 / 0.52
     - 17
     - 75

The fitted parts reach a clock to Q of 250 to 510 ps at SS. The RVT flops
settle about 1.6 times slower at SS than at TT.

The RESETN release leaves the line below about 1e-15 s past the critical
offset. The slope of
its curve peaks at 22.1 ps (SS) and then falls off, and the delay levels off
near 454 ps. A sweep at 180 ps, above the core reset's 159 ps at SS, bent off
earlier still. We sweep at 40 ps and fit the steepest part, which bounds the
delay from above, so that cell's rate is an upper bound.

Resolution time
---------------

``flow/mtbf/paths.tcl`` runs in the layout tool, one session a level at SS. It
reads the routed netlist and SPEF with the functional constraints, as sign-off
does, so the 5 % derates and the setup uncertainty count. The route stage
extracts once with the kit's single set of rules, and that SPEF is used at SS.
A trial on the lane's database, which keeps the layout stages' margin for
sign-off, left the CORE_CLK paths 10 to 14 ps less slack.

The first stages are found by query. A flop whose D comes through buffers and
inverters from another clock's register (``synchronizer_first_stage``) or from
an input port is a data synchronizer, and a flop whose D is tied and whose set
or clear is driven is a release synchronizer. The timer then has to time the
path into the moving pin from another clock or from an unclocked reset pin.
Every instance that the scan settings name as a first stage must be among
those found. The query found 14 in the lane and 16 at the top, all that the
RTL holds. The top's lane enable and gate registers, the lane's
``write_ready`` and the later stages of each chain are cleared or set at once
too, but their D holds the
reset value whenever the pin is released, so they are no synchronizers.

Each hop's time is the setup slack at SS of the worst path from one stage to
the next on the same clock, timed over the full period, so it is ``T - t_cq -
t_path - t_setup`` less uncertainty and skew. Since ``T_w`` counts from the
nominal clock to Q, the slack is the time left for resolution. The report gives
the first hop and every later hop along the chain of single-fanout flops, and
the chain's ``t_r`` is their sum.

Data rates
----------

The interface bounds most rates through the schedule. It bounds no reset rate,
so every reset pin is taken to be released once a microsecond, which is far
above any real use. Each transition counts, and rising and falling edges share
them equally.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - synchronizer
     - f_data at the grade
     - bound
   * - output FIFO write pointer, 4 Gray bits into LANE_CLK
     - 67.6, 33.8, 16.9, 16.9 MHz
     - one output per sample period of nine core cycles (135.17 MHz). Bit 0 of
       a Gray count changes every second step, bit 1 every fourth and the two
       top bits every eighth.
   * - output FIFO read pointer, 4 Gray bits into CORE_CLK
     - 67.6, 33.8, 16.9, 16.9 MHz
     - one pop per ``lane_clk`` cycle at most
   * - ingest write pointer, 5 Gray bits into CORE_CLK
     - 169.0, 84.5, 42.2, 21.1, 21.1 MHz
     - one beat per ``in_clk`` cycle at most, since the bus has no back-pressure
   * - ingest read pointer, 5 Gray bits into IN_CLK
     - as the write pointer
     - reads follow writes, so one per ``in_clk`` cycle on average
   * - ``enable_sync``
     - 135.17 MHz
     - the enable changes only when an instant is taken
   * - ``enable_port_sync`` (release)
     - 67.6 MHz
     - a rise follows a fall, so every second sample period
   * - ``core_reset_lane_sync`` (release of ``write_ready``)
     - 68.6 MHz
     - once per enable and once per ``lane_rst_n`` release
   * - ``read_held_n_at_write[0]``
     - 137.2 MHz
     - falls and rises once per rise of ``write_ready``
   * - ``live_sync``
     - 4 MHz
     - falls and rises with each pulse of ``in_rst_n`` or ``core_rst_n``
   * - ``overflow_sync``
     - 337.9 MHz
     - one toggle per dropped beat, at most one per ``in_clk`` cycle
   * - reset synchronizers, ``in_live_first``
     - 1 or 2 MHz
     - one or two reset pins released once a microsecond each

Failure rates
-------------

MTBF in years at SS. The first-stage column is the 3.1 layout's figure with
``t_r`` to the next stage only, the wording that the 3.0 study used, and the
chain columns are the plan's quantity. A bus takes one row, with the range
over its bits, and the lane's rows count eight times in a block.

.. list-table::
   :header-rows: 1
   :widths: 30 9 7 12 12 14 14

   * - first stage (copies in a block)
     - clock
     - stages
     - first stage t_r (ps)
     - first stage MTBF
     - chain t_r (ps)
     - chain MTBF
   * - lane ``write_gray_sync``, 4 bits (x8)
     - LANE_CLK
     - 3
     - 7009 to 7016
     - 2.2e131
     - 14012 to 14016
     - 1.7e274
   * - lane ``read_gray_sync``, 4 bits (x8)
     - CORE_CLK
     - 3
     - 616 to 624
     - 0.46
     - 1245 to 1270
     - 3.6e12
   * - ``enable_sync`` (x8)
     - LANE_CLK
     - 2
     - 6912
     - 1.7e224
     - 6912
     - 1.7e224
   * - ``enable_port_sync`` (x8)
     - LANE_CLK
     - 2
     - 7033
     - 1.3e127
     - 7033
     - 1.3e127
   * - ``core_reset_lane_sync`` (x8)
     - LANE_CLK
     - 2
     - 7031
     - 1.1e127
     - 7031
     - 1.1e127
   * - ``read_held_n_at_write[0]`` (x8)
     - CORE_CLK
     - 3
     - 650
     - 1.1
     - 1284
     - 1.1e13
   * - ``lane_reset_core_sync`` (x8)
     - CORE_CLK
     - 4
     - 680
     - 48
     - 1981
     - 3.5e27
   * - ``lane_reset_lane_sync`` (x8)
     - LANE_CLK
     - 2
     - 7030
     - 7.6e128
     - 7030
     - 7.6e128
   * - ingest ``write_gray_sync``, 5 bits
     - CORE_CLK
     - 3
     - 620 to 660
     - 0.44
     - 1259 to 1308
     - 3.8e12
   * - ingest ``read_gray_sync``, 5 bits
     - IN_CLK
     - 3
     - 2703 to 2709
     - 3.9e40
     - 5380 to 5406
     - 1.6e93
   * - ``live_sync``
     - CORE_CLK
     - 3
     - 652
     - 42
     - 1225
     - 2.3e13
   * - ``overflow_sync`` (three flops from 3.1)
     - CORE_CLK
     - 3
     - 646
     - 0.37
     - 1279
     - 3.6e12
   * - ``core_sync``
     - CORE_CLK
     - 4
     - 612
     - 2.1
     - 1697
     - 7.8e21
   * - ``in_copy_sync``
     - CORE_CLK
     - 4
     - 611
     - 2.1
     - 1892
     - 6.0e25
   * - ``in_sync``
     - IN_CLK
     - 4
     - 2699
     - 1.2e42
     - 8118
     - 6.4e149
   * - ``in_live_first`` (SETN release)
     - IN_CLK
     - 3
     - 2680
     - 2.0e35
     - 5385
     - 8.6e82

Summed over its bits, a block fails once in 1.85 x 10^11 years and the chip
once in 4.6 x 10^10 years, against once in 10,000 years. The bit nearest its
share is the ingest write pointer's bit 0 at 3.8 x 10^12 years, against
5.12 x 10^6. Counted from the first stage alone, as the 3.0 study did, the
chip would fail once in two days. On the 3.0 layouts, counted over the chain,
only ``overflow_sync`` missed its share (0.31 years) and the chip failed once in
0.078 years.

What the figures mean
---------------------

- At SS a CORE_CLK first stage would need 900 to 994 ps to meet its share from
  its first hop alone, more than the whole period of 822 ps, so no layout of a
  two-flop synchronizer into CORE_CLK can meet the limit. Every CORE_CLK
  synchronizer now has three flops or more.
- Adding the stages assumes that a late transition of one stage meets the next
  like a data edge, which is the usual estimate and is not simulated here.
- The reset synchronizers are counted over their two plain flops too. Their
  ``reset_n_any`` output reads every stage, but it rises only when the last
  stage does, so a late first stage is masked there.

Release 3.2
-----------

The 3.2 top, laid out again, gave the table three first stages outside the
characterization, and the table failed each of them:

- The ingest FIFO's read pointer synchronizer, bit 1, drove 5.26 fF from a
  DFFHQNx2, against the 5 fF of its sweep.
- Its write pointer synchronizer, bit 4, saw a data edge of 78.2 ps at a
  DFFHQNx1, against the 70 ps of its sweep. The table did not check the data
  slew before. It does now, for data synchronizers (a reset release stays
  swept fast on purpose), and ``tests/cases/mtbf_bad`` holds a copy of each
  report with such a load and such a slew, which it fails.
- Repair gave three bits of the read pointer synchronizer the LVT
  DFFHQNx2, which had no characterization.

We characterized DFFHQNx2 at 7 fF, DFFHQNx1's data edge at 90 ps and the LVT
DFFHQNx2 at 7 fF and 70 ps, and left the other points as they were. On the
3.2 layouts every bit meets its share, and the chip fails once in 1.48 x
10^10 years (a block once in 5.91 x 10^10). The 3.1 layouts read with the new
characterization give once in 3.69 x 10^10 years, against 4.62 x 10^10 with
the old. The 3.2 figure comes from ``make mtbf`` on the development build at
commit 72ae193, the 3.1 one from the same table script on the path reports of
the 3.1 release run. The release run of 3.2 made the table again
(``runs/release-3.2.rst``).

Not covered
-----------

- Device mismatch, Monte Carlo and ageing. Only SS and TT, each at one voltage
  and temperature.
- The fits reach a clock to Q of about 500 ps at SS, and a failure at 650 ps of
  ``t_r`` lies at about 750 ps. Beyond the fitted range the line is
  extrapolated. The steepest local slopes are 1 to 3 % above the fitted tau,
  which at ``t_r / tau`` near 31 is a factor of up to 2.5 on a CORE_CLK rate.
- The reset rates are an assumption, since the interface sets none.
  ``overflow_sync`` is counted at one dropped beat per ``in_clk`` cycle, a
  sender that breaks its rules for good.
- Only the capturing side of the critical offset was simulated. The window
  counts the other side as its mirror.
- Crosstalk on the first stage's output and the supply drop at SS are not
  modelled beyond what the SPEF and the derates hold.
- The table names the expected instances so that it can attach data rates. An
  RTL rename, or a first-stage cell that the characterization lacks, fails it
  until the table or the cell list is updated.
