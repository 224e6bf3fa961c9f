Lane of release 2.0
===================

The 2.0 lane was synthesized and laid out again by the lane's stage scripts
from the 2.0 RTL (gain file and staging words behind 60 clock gates,
``doc/plan.rst``, Lane power). Synthesis gave 19,023 cells, 5,941 of them
registers, and 3,166.6 um2 (release 1.0: 23,881 cells, 5,653 registers,
3,481.7 um2), since the staging words lost their hold multiplexers and the
ring's three-way multiplexers became two-way. The outline and pins stay those
of release 1.0. Five runs led to the layout that is signed off; each went from
synthesis to the views on 8 threads in about 9 minutes.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - run
     - change
     - result
   * - 1
     - the 2.0 RTL with 1.0's settings
     - stopped after the floorplan: the outline came out 54.27 x 108.54 um,
       because the script sized it from the smaller cell area
   * - 2
     - ``floor_die_width`` keeps 1.0's die
     - routed clean, setup +5.8 ps, hold -29.3 ps (shift, FF). The pin placer
       placed the pins anew, and the check against 1.0's abstract listed 856
       lines of differences. Clock insertion
       193 to 214 ps against 155 to 162 ps in 1.0, 228 clock buffers. Sign-off's
       power check on it read 11.50 mW.
   * - 3
     - pins placed on the shapes of the 1.0 abstract
       (``floor_pin_abstract``), gates swapped to LVT ``ICGx4`` before the tree,
       LANE_CLK balanced in BUFx2 steps
     - pins equal to 1.0's. Insertion 183 to 194 ps. Hold -3.7 ps in shift at
       FF, from ``ctrl_enable`` into the lane enable's synchronizers: LANE_CLK
       led CORE_CLK by 6 ps at SS and trailed it at FF.
   * - 4
     - balance lead 25 ps
     - routed clean, setup +6.3 ps, hold +5.7 ps at the flow's last report.
       Whole sign-off: 25 checks passed, SIGNOFF FAIL on rtl (a gated register
       array read as a memory), electrical (57 scan enable pins over the 320 ps
       slew limit, worst 397 ps) and record (no row yet); setup +40.3 ps, hold
       +10.3 ps, 11.51 mW.
   * - 5
     - gated registers declared in their own blocks (RTL), scan enable repaired
       with its case analysis lifted and a 15% slew margin
     - routed clean, setup +1.0 ps and hold +5.8 ps at the flow's last report.
       Whole sign-off: SIGNOFF PASS, 27 checks, 11.58 mW. Flat timing with
       it failed shift hold at FF by 6.1 ps, on the handshake's first stage
       (``read_held_n_at_write[0]``), which takes LANE_CLK data on CORE_CLK:
       at the top a partition's ``lane_clk`` pin arrives well before its
       ``core_clk`` pin in shift, which the lane's constraints do not see.
   * - 6
     - that pin held to 45 ps of hold by buffers at the flop after the tree,
       as release 1.1's ECO held it
     - 3 buffers (46.1 ps). Routed clean, setup +1.4 ps and hold +4.7 ps at
       the flow's last report; the layout signed off below

Signed-off layout
-----------------

Run 6 was signed off whole with ``signoff/lane-2.0.toml`` (SIGNOFF PASS, 27
checks, recorded in ``runs/signoff.csv``), with 8 threads. The release run
(``runs/release-2.0.rst``) rebuilt it from a fresh clone.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 1.1 (``lane-1.1``)
     - 2.0 (run 6)
   * - setup slack, worst (SS)
     - +22.5 ps, complex sum
     - +37.1 ps, ``ctrl_enable`` into the enable's synchronizer
   * - hold slack, worst, removal included (FF)
     - +12.9 ps
     - +6.8 ps, removal of ``ctrl_enable`` at the port copy's set pin (shift)
   * - hold, worst register to register (FF)
     - +12.9 ps
     - +11.1 ps, ``product_last`` to ``sum_q[6]``'s scan input
   * - cells routed, cell area
     - 26,103, 4,114.7 um2
     - 22,813, 3,951.6 um2
   * - clock tree cells, gates, hold buffers
     - 162, 0, 961
     - 304, 60, 2,153
   * - clock at the port registers, mean, SS
     - 142.6 ps
     - 168.5 ps
   * - skew at the port registers, SS
     - 2.8 ps
     - 2.3 ps
   * - power (TT, workload)
     - 17.72 mW
     - 11.58 mW
   * - static IR drop, VDD and VSS
     - 0.31%, 0.33%
     - 0.30%, 0.34%
   * - router and DRC violations
     - 0, 0
     - 0, 0

The paths that limit the lane are now the ports: the lane enable's crossing
into LANE_CLK (+37.1 ps at SS) and the trajectory data into its boundary
register (+68.5 ps). Between registers the complex sum is still the worst
(+86.7 ps, ``iq_low`` to ``product_q[24]``, against +22.5 ps in 1.1), then the
gain operands into the partial products (+104.4 ps) and the ramp from the head into the
entries (+139.9 ps). For hold, the removal check of the enable's port copy in
shift and short scan paths between multiply-accumulator registers at FF limit
it. The 60 gate enables have at least 217 ps of
setup and 82 ps of hold in both modes at SS and FF (``make lane-gate-report``).

Flat timing with this lane in all eight partitions passed in both modes at
SS and FF: setup +63.7 ps and hold +11.2 ps at worst, boundary paths +122.0 ps
and +35.8 ps, skew inside a partition 16.6 ps in func and 61.3 ps in shift
(limit 80), and 391.8 ps from the pin to the latest flop (limit 595).

What stays open
---------------

- The clock tree balances the gated branches by making every branch longer:
  the registers sit about 27 ps later than in 1.1 and the tree has 140 more
  cells. Placing the gates' registers near their gates was not tried.
- The hold repair added 2,153 buffers (961 in 1.1), 0.18 mW in all.
