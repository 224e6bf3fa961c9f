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
