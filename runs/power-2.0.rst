Lane power, release 2.0
=======================

Release 2.0 recovers the lane's power by two changes chosen from the breakdown
of release 1.1 (``runs/power-1.rst``) and reviewed before their RTL was written
(``doc/design_review.rst``, P1 to P10): the gain file as eight addressed
entries behind clock gates (G1), and each staging word behind a clock gate
(G2). The lane at the workload went from 17.72 mW to 11.58 mW, 34.7% less, and
the target of 14.18 mW is met with 2.6 mW in hand.

Sources
-------

- Release 1.1: the lane's whole sign-off in the release 1.1 run
  (``runs/release-1.1.rst``, commit 78a718f).
- Release 2.0: the lane's whole sign-off of ``signoff/lane-2.0.toml`` in the
  release 2.0 run (``runs/release-2.0.rst``, commit e208c03), SIGNOFF PASS with
  28 checks, on the layout of ``runs/lane-route-3.rst`` (run 6), which that run
  rebuilt byte for byte.

Both power checks ran the same bench run (``test=workload``, mode ``func``) in
the same window, with ``core_clk`` at 0.9042 ns and ``lane_clk`` at 8.138 ns,
at TT, on the routed lane with its TT parasitics, with 100% of the pins
annotated. The tables below are printed by::

    python3 flow/power_breakdown.py 2.0/power/instances.tsv 2.0/layout/final.v \
        --label 2.0 --before 1.1/power/instances.tsv 1.1/layout/final.v --before-label 1.1

and are left as the script wrote them. Each unit carries its share of the
clock tree by the registers below each tree cell, so a gate's power and that of
the buffers behind it go to the unit it clocks. The clock gates themselves sit
on the clock nets and count as clock tree in the class table.

Changes and savings
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - change
     - expected (``plan.rst``)
     - measured
     - where it went
   * - G1, gain file behind 36 gates
     - 4.6 mW
     - 3.9 mW (6.80 to 2.87 mW over the four rings)
     - registers 4.30 to 1.30 mW, logic 1.43 to 1.12 mW, their tree 1.07 to
       0.45 mW; 256 head and 32 pointer registers added
   * - G2, staging words behind 24 gates
     - 2.4 mW
     - 2.42 mW (2.57 to 0.15 mW)
     - registers 1.78 to 0.01 mW, their tree 0.77 to 0.13 mW, and 1,536 hold
       multiplexers gone
   * - rest of the lane
     - none
     - 0.2 mW more
     - the multiply-accumulators, 0.2 mW more in their logic; more hold
       buffers (2,153 against 961) draw less than before (0.18 mW)

Power by unit, 1.1 and 2.0, mW (each unit with its tree share by sinks)

.. list-table::
   :header-rows: 1

   * - unit
     - 1.1
     - 2.0
     - change
   * - multiply-accumulator 3
     - 1.798
     - 1.837
     - +2%
   * - multiply-accumulator 1
     - 1.779
     - 1.833
     - +3%
   * - multiply-accumulator 2
     - 1.777
     - 1.829
     - +3%
   * - multiply-accumulator 0
     - 1.700
     - 1.755
     - +3%
   * - gain ring 0
     - 1.738
     - 0.717
     - -59%
   * - gain ring 3
     - 1.696
     - 0.717
     - -58%
   * - gain ring 2
     - 1.696
     - 0.730
     - -57%
   * - gain ring 1
     - 1.667
     - 0.703
     - -58%
   * - boundary registers
     - 0.576
     - 0.559
     - -3%
   * - staging for ring 2
     - 0.643
     - 0.042
     - -94%
   * - staging for ring 0
     - 0.644
     - 0.034
     - -95%
   * - staging for ring 1
     - 0.642
     - 0.041
     - -94%
   * - staging for ring 3
     - 0.637
     - 0.030
     - -95%
   * - output FIFO and delivery
     - 0.588
     - 0.603
     - +2%
   * - segment control
     - 0.076
     - 0.079
     - +4%
   * - input sequence
     - 0.057
     - 0.057
     - -0%
   * - port buffers and output logic
     - 0.009
     - 0.013
     - +43%
   * - total
     - 17.722
     - 11.577
     - -34.7%

Power by class, 1.1 and 2.0, mW

.. list-table::
   :header-rows: 1

   * - class
     - cells, 1.1
     - cells, 2.0
     - 1.1
     - 2.0
     - change
   * - registers
     - 5654
     - 5941
     - 9.789
     - 4.976
     - -49%
   * - clock tree
     - 162
     - 304
     - 2.813
     - 1.622
     - -42%
   * - logic
     - 19326
     - 14415
     - 4.894
     - 4.804
     - -2%
   * - hold buffers
     - 961
     - 2153
     - 0.226
     - 0.175
     - -23%
   * - internal
     - 
     - 
     - 11.8804
     - 7.0777
     - -40%
   * - switching
     - 
     - 
     - 5.8290
     - 4.4768
     - -23%
   * - leakage
     - 
     - 
     - 0.0131
     - 0.0222
     - +69%

Sign-off's own classes, in mW:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 2.0
   * - ``power_mw``
     - 17.722
     - 11.577
   * - ``clock_power_mw``
     - 2.813
     - 1.622
   * - ``sequential_power_mw``
     - 9.789
     - 4.976
   * - ``combinational_power_mw``
     - 5.120
     - 4.979
   * - ``internal_power_mw``
     - 11.880
     - 7.078
   * - ``switching_power_mw``
     - 5.829
     - 4.477
   * - ``leakage_power_mw``
     - 0.013
     - 0.022

Leakage rose by 0.009 mW: more LVT cells (12.6% against 8.9%) and more hold
buffers. It stays below 0.2% of the total.

The top
-------

Sign-off's power check of the top (``convolver-1.1`` in the release 1.1 run,
``convolver-2.0`` in the release 2.0 run) counts each lane with the power of its own run and the
SRAMs at their fixed estimate of 3 mW each; the top's own logic is simulated
with the same workload. In mW:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 2.0
   * - ``power_mw``
     - 227.85
     - 178.73
   * - ``macro_power_mw`` (eight lanes and 20 SRAMs)
     - 216.76
     - 167.59
   * - ``clock_power_mw`` (the top's own)
     - 2.620
     - 2.621
   * - ``sequential_power_mw``
     - 3.863
     - 3.863
   * - ``combinational_power_mw``
     - 4.607
     - 4.649
   * - ``internal_power_mw``
     - 18.630
     - 18.632
   * - ``switching_power_mw``
     - 4.807
     - 4.848
   * - ``leakage_power_mw``
     - 2.633
     - 2.633

The top falls by 49.1 mW (21.6%), eight times the lane's 6.15 mW; its own
registers, clock and logic are unchanged within 0.05 mW. Four convolvers on the chip save about
196 mW at the workload.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - 1.1
     - 2.0
   * - cells (synthesis), registers
     -
     - 23,881, 5,653
     - 19,023, 5,941
   * - cells routed (fill aside), cell area
     -
     - 26,103, 4,114.7 um2
     - 22,813, 3,951.6 um2
   * - clock gates, hold buffers
     -
     - 0, 961
     - 60, 2,153
   * - SLVT share of cells
     - 28%
     - 4.1%
     - 9.2%
   * - setup and hold slack, both modes, SS and FF
     - 0 or more
     - +22.5 ps, +12.9 ps
     - +37.1 ps, +6.8 ps
   * - clock at the port registers, SS, mean
     -
     - 142.6 ps
     - 168.5 ps
   * - skew at the port registers (CORE_CLK, SS)
     - 45.2 ps
     - 2.8 ps
     - 2.3 ps
   * - clock slew at any register, TT
     - 60 ps
     - 27.0 ps
     - 31.9 ps
   * - static IR drop, VDD and VSS
     - 0.7%
     - 0.31%, 0.33%
     - 0.30%, 0.34%
   * - lane throughput (``bench_lane_msps``)
     - 122.88 Msps
     - 122.88
     - 122.88
   * - outline, pins
     - 1.0's
     - 56.97 x 113.94 um, 217 pins
     - the same (``make lane-pins``)

The clock tree has 304 cells, 60 of them gates, where it had 162, and its
gated branches put the registers about 27 ps later than in 1.1. The top's figures with the 2.0 lane,
flat timing and the top's power are in ``runs/release-2.0.rst``.

Not run
-------

- Glitch power: sign-off's activity comes from a simulation without cell
  delays, in both releases.
- G3 to G5 of the plan were not needed and were not built.
- Power at SS or FF, and with another workload than the bench's.
