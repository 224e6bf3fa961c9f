Speed grade, release 3.0
========================

Release 3.0 runs every functional clock 10% faster than release 2.0 (CORE_CLK
0.822 ns, IN_CLK 2.9593 ns, LANE_CLK 7.3982 ns; SCAN_CLK stays at 10 ns), on
the same nine-cycle schedule, so each lane delivers 1216.512 / 9 = 135.168 Msps.
The RTL is release 2.0's, unchanged. Both levels were synthesized and laid out
again from it by the same stage scripts, the lane first and then the top
against the 3.0 lane's abstract and views. The plan's section Speed grade gives
the budgets and the changes K1 to K4, and ``runs/speed-1.rst`` the study of the
2.0 layouts at the grade that led to them.

Study
-----

On the unchanged 2.0 layouts the grade missed in two places only: the top
failed the minimum period of the 2.0 lane's view (877.9 ps against 822 ps) and
flat timing missed by 18.5 ps on ``frame_strobe``. Every other group passed,
with thin margins (lane sums +4.5 ps, top ports +0.2 ps). No path needed RTL
retiming, useful skew or a move of a partition, SRAM or pin.

Lane runs
---------

Each run went from synthesis to the views on 8 threads in about 8 minutes.
Figures are sign-off's timing groups (``signoff run ... --only timing``) unless
the flow's last report is named.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - run
     - change
     - result
   * - 1
     - the grade's constraints, the 2.0 scripts (K1, K2)
     - routed clean. Setup at SS: registers +107.0 ps, ports +48.9 ps,
       crossing bounds +44.5 ps, recovery +40.2 ps. Shift: removal at
       ``enable_port_sync.second`` -10.3 ps (SS) and -5.6 ps (FF), hold at
       ``enable_sync.stage_q[0]`` -2.3 ps (FF), all from ``ctrl_enable``.
       View's minimum period 792.6 ps. 23,172 cells, 12.2% SLVT.
   * - 2
     - pins from the pin table; the lane enable's three synchronizer pins held
       to 15 ps in both modes (K3)
     - routed clean; flow's last report: setup -24.6 ps, recovery of
       ``ctrl_enable`` into ``enable_port_sync.second`` behind five hold
       buffers. Its bound of 822 ps counts the port delay from the clock's
       mean arrival (186 ps at SS), which left 79 ps for the path. Not signed
       off.
   * - 3
     - ``ctrl_enable`` split 450 ps outside, 345 ps inside
     - every group passes. Setup at SS: registers +95.2 ps, ports +38.4 ps,
       crossings +61.2 ps, recovery +61.5 ps; hold at FF +11.8 ps, removal in
       shift +20.5 ps. View's minimum period 796.9 ps.
   * - 4
     - the read side's reset synchronizer pins, which ``write_ready`` clears,
       held to 45 ps (for flat timing, see top run 2)
     - every group passes (below). View's minimum period 804.0 ps.

Top runs
--------

Each run went from synthesis to routing on 8 threads in about 10 minutes.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - run
     - change
     - result
   * - 1
     - against lane run 3; setup repair margin 20 ps (K4)
     - sign-off timing passes: ports +55.1 ps, partition pins +56.5 ps,
       registers +124.6 ps, hold +18.8 ps. Flat timing fails shift at SS:
       skew across a partition's two trees 84.3 and 85.9 ps (limit 80). The
       ``lane_clk`` pins arrived 60 to 85 ps before the ``core_clk`` pins,
       because the placement estimate that levels them reads each 230 um
       branch 44 to 67 ps slower than routed (187 ps against 121 to 143 ps).
   * - 2
     - the ``lane_clk`` target raised by 55 ps
     - pins level within 12 ps; skew across both trees 19 to 22 ps. Flat
       shift hold fails by 11.5 ps (SS) and 3.8 ps (FF), ``write_ready`` into
       the read side's reset synchronizer, which the lane alone passes by
       38.7 and 20.5 ps: in shift the two trees are separate from the pins
       on, so flat timing derates about 400 ps of each against the other.
       Sign-off timing passes (setup +43.5 ps, hold +19.1 ps).
   * - 3
     - against lane run 4
     - sign-off timing passes: ports +57.0 ps, partition pins +51.7 ps,
       registers +133.1 ps, hold +16.3 ps. Flat timing passes at SS and FF in
       both modes: setup +58.0 ps, hold +10.4 ps, skew across both trees
       27.6 ps at most.

Flat timing of the last pair, worst by boundary at SS (func)::

    flat_timing func_SS: worst setup 58.0 ps, frame_strobe to sequencer.slot_q[3]$_SDFFE_PP0P_/D
    flat_timing func_SS: boundary worst setup 60.9 ps, hold 124.0 ps, skew 23.0 ps, pass
    flat_timing shift_SS: worst hold 21.4 ps, lanes[5].partition/output_side.fifo.storage[2][31]$_DFFE_PP_/QN to lanes[5].partition/output_side.lane_data_q[31]$_DFF_P_/D
    flat_timing shift_FF: worst hold 10.4 ps, lanes[3].partition/cluster[2].ring.gain_i[0]$_DFFE_PP_/QN to lanes[3].partition/cluster[2].ring.gain_i[1]$_DFFE_PP_/SI

Signed off
----------

Lane run 4 and top run 3 were signed off whole with ``signoff/lane-3.0.toml``
and ``signoff/convolver-3.0.toml`` (``--record``, 8 threads), after a ``make
signoff`` of the same build in which every one of our own scripts passed:

.. code-block:: text

    SIGNOFF PASS lane-3.0: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS convolver-3.0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

That ``make signoff`` had found the power check unable to run the workload at
0.9042 ns against the grade's SDC, so the configurations now pass the
workload ``+period_ns=0.822``. The release run (``runs/release-3.0.rst``)
rebuilt both levels from a fresh clone and signed them off under the release
bars.

Before and after
----------------

Sign-off's figures, 2.0 from its release run at its own clocks and 3.0 from
the whole runs above at the grade. The tables are the output of
``flow/figure_table.py`` on the two runs' ``report.json``.

.. list-table:: Lane, sign-off
   :header-rows: 1

   * - figure
     - 2.0 at 0.9042 ns
     - 3.0 at 0.822 ns
   * - setup slack, worst (ps)
     - +37.1
     - +38.4
   * - hold slack, worst (ps)
     - +6.8
     - +10.3
   * - setup slack, func SS (ps)
     - +37.1
     - +38.4
   * - hold slack, func FF (ps)
     - +11.1
     - +10.3
   * - hold slack, shift FF (ps)
     - +6.8
     - +10.3
   * - core clock period (ns)
     - 0.9042
     - 0.8220
   * - cells after synthesis
     - 19,023
     - 19,205
   * - cells placed
     - 22,813
     - 23,353
   * - cell area (um2)
     - 3,951.6
     - 3,985.3
   * - utilization (%)
     - 65.1
     - 65.6
   * - wire length (um)
     - 102,017
     - 100,778
   * - clock arrival, mean, func SS (ps)
     - 168.5
     - 172.7
   * - clock skew (ps)
     - 28.3
     - 24.0
   * - port register skew (ps)
     - 14.9
     - 13.1
   * - power at the workload (mW)
     - 11.58
     - 12.11
   * - clock power (mW)
     - 1.62
     - 1.73
   * - sequential power (mW)
     - 4.98
     - 5.27
   * - combinational power (mW)
     - 4.98
     - 5.11
   * - leakage (mW)
     - 0.022
     - 0.031
   * - static IR drop, worst rail (%)
     - 0.339
     - 0.417

.. list-table:: Top, sign-off
   :header-rows: 1

   * - figure
     - 2.0 at 0.9042 ns
     - 3.0 at 0.822 ns
   * - setup slack, worst (ps)
     - +82.4
     - +51.7
   * - hold slack, worst (ps)
     - +16.8
     - +16.3
   * - setup slack, func SS (ps)
     - +82.4
     - +51.7
   * - hold slack, func FF (ps)
     - +18.0
     - +16.3
   * - hold slack, shift FF (ps)
     - +16.8
     - +16.3
   * - core clock period (ns)
     - 0.9042
     - 0.8220
   * - cells after synthesis
     - 14,665
     - 14,556
   * - cells placed
     - 25,776
     - 25,919
   * - cell area (um2)
     - 3,450.3
     - 3,474.2
   * - utilization (%)
     - 249.2
     - 249.3
   * - wire length (um)
     - 446,181
     - 449,899
   * - clock arrival, mean, func SS (ps)
     - 341.8
     - 367.5
   * - clock skew (ps)
     - 14.5
     - 22.2
   * - port register skew (ps)
     - 7.2
     - 14.7
   * - power at the workload (mW)
     - 178.73
     - 183.60
   * - clock power (mW)
     - 2.62
     - 2.69
   * - sequential power (mW)
     - 3.86
     - 4.16
   * - combinational power (mW)
     - 4.65
     - 4.85
   * - leakage (mW)
     - 2.633
     - 2.657
   * - static IR drop, worst rail (%)
     - 0.823
     - 0.936

.. list-table:: Our own reports, SS unless noted
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - 2.0 at 0.9042 ns
     - 3.0 at 0.822 ns
   * - flat setup / hold, worst
     - +63.7 / +11.2 ps
     - +58.0 / +10.4 ps
   * - hold buffers, lane / top
     - 2,156 / 2,433
     - 2,239 / 2,250
   * - SLVT share, lane / top / chip
     - 9.2% / 15.4% / 10.0%
     - 12.4% / 20.5% / 13.4%
   * - insertion, pin to any flop / inside a partition
     - 391.8 / 180.2 ps
     - 405.7 / 196.1 ps
   * - skew across the boundary / inside a partition, func
     - 15.1 / 16.6 ps
     - 23.0 / 19.1 ps
   * - skew across the boundary / inside a partition, shift
     - 52.3 / 61.3 ps
     - 23.0 / 27.6 ps
   * - trunk to the partition pins, spread there
     - 214.3 ps, 2.8 ps
     - 207.4 ps, 3.3 ps
   * - 13 gate enables, worst setup / hold
     - +382.0 / +116.7 ps
     - +232.8 / +133.6 ps
   * - the lane's 60 gate enables, worst setup / hold
     - +217.1 / +82.1 ps
     - +170.2 / +80.8 ps
   * - minimum period of the lane's view for ``core_clk``
     - 877.9 ps
     - 804.0 ps

Hold buffers count the repair's ``hold`` cells and the crossing holds in the
routed netlists. Flat timing, the SLVT share and the clock and gate reports
come from the ``make signoff`` steps on the 3.0 build, and from
``runs/release-2.0.rst`` for 2.0.

Power at the grade
------------------

Sign-off's power runs the workload with the core clock at the grade's
0.822 ns. The locked testbench keeps IN_CLK at 3.255 ns and the lane clocks at
8.138 ns, so instants arrive at 122.88 Msps, and the lane's data logic and
the SRAMs work 10% less often than at the grade. We estimate the power at
every grade clock by adding 10% of the dynamic power other than the clock
tree's (the core-clocked registers' clock pins already run at the grade),
which is an upper bound for the logic:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - level
     - sign-off (mW)
     - estimate at every grade clock (mW)
   * - lane
     - 12.11
     - 12.11 + 0.1 x (12.08 - 1.73) = 13.15
   * - top, SRAMs' fixed 3 mW each unscaled
     - 183.60
     - 183.60 + 0.63 (top) + 8 x 1.03 (lanes) + 1.50 (SRAMs' own) = 194.0
   * - top, every SRAM figure scaled
     - 183.60
     - 194.0 + 6.0 = 200.0

Both sign-off figures meet 2.0's goals (14.18 and 199.5 mW). The top's
estimate with the SRAMs' fixed figure scaled as well reaches 200.0 mW, above
199.5 mW. The SRAMs' 75.0 mW at the top are themselves an estimate (Liberty's
internal power and 3 mW each from the configuration). Static IR drop grows
with the same power, to about 0.45% in the lane (limit 0.7%) and 1.02% at the
top (limit 1.8%).

What was not run
----------------

- No workload at every grade clock: the locked testbench fixes IN_CLK and the
  lane clocks, so throughput at the grade (135.168 Msps) is derived from the
  schedule, and power at the grade is the estimate above.
- No RTL changed, so no unit miter against 2.0 was needed. The formal checks
  of the gain ring, the segment unit and the output FIFO ran again on the
  unchanged RTL (``make signoff``).
- No failure-rate figure for the synchronizers, which lose 82 ps of resolution
  time (review row V5).
- DRC on sign-off's sample of windows only, as before.
