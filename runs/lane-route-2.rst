Scan chains off the synchronizers
=================================

Sign-off's crossings check failed on the routed lane of lane-route-1. The
stitch had ended the LANE_CLK chain on the middle stage of the write-pointer
synchronizer, so that stage drove scan_out[4] as well as its last stage::

    synchroniser/output_side.fifo.write_gray[*: output_side.fifo.write_gray[2] to
    output_side.fifo.write_gray_sync.stage_q[0][2]: stage 2 of 3
    (output_side.fifo.write_gray_sync.stage_q[1][2]) must feed one flip-flop of its
    own clock and nothing else, and feeds output_side.fifo.write_gray_sync.stage_q[2][2],
    scan_out[4]

Only first stages had been kept out of scan. The order by location ends a chain
near the south edge, where the output FIFO's synchronizers are placed, so the
later stages can come last.

Fix
---

The stitch now finds every synchronizer stage: first stages by name and by the
clock of the register that feeds them, later stages as flops of the same clock
that a stage feeds through buffers and inverters. It finds 26 stages in the
lane and 35 at the top. Where a chain would end on one, its last other flop
moves to the end. The LANE_CLK chain of 55 flops passed four stages and now
ends on ``output_side.fifo.read_gray[3]``. No chain of the top ended on a stage,
and its stitched database came out the same.

The lane was rebuilt from the stitch to its GDS and views at commit d4c63ae
(3:00 from the stitch on, with 8 threads) and signed off whole with
``make signoff`` on the lane alone (873 s on 8 cores).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - lane-route-1
     - lane-route-2
   * - crossings
     - 1 item fails
     - 8 of 8 items pass
   * - setup slack, SS
     - +27.9 ps
     - +22.5 ps
   * - hold slack
     - +12.3 ps
     - +12.9 ps
   * - skew in the partition
     - 12.9 ps
     - 14.2 ps
   * - cells, cell area
     - 26,077, 4,119 um2
     - 26,088, 4,113 um2
   * - power, IR drop
     - 17.75 mW, 0.33%
     - 17.72 mW, 0.33%
   * - router and DRC violations
     - 0, 0
     - 0, 0

The global router reports an overflow of 11 tracks on 9 gcell edges, and none
short of tracks. Detailed routing leaves no violation.

The scan shift of all five chains, the floorplan and scan check and the
equivalence of the placed and routed netlists pass on the new lane.

What stays open
---------------

The run ended SIGNOFF FAIL on the gate-level simulation item alone, because it
read a pending list in which that item was still open while it passes. The
record item stays open, since no run has been recorded yet. The top was not
rebuilt or run here.
