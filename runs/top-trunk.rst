Clock trunk and first route of the top
======================================

The top was taken from detailed placement through its clock trunk, gated
branches and trees, repair, global and detailed routing, fillers and the GDS
merge with the routed lane, at commit dd563d3 with 8 threads. From synthesis to
the routed database takes about four minutes on a quiet machine: placement 0:35,
the trunk and trees 0:15, repair on the trees 0:56, global route 1:08, fillers
0:09 and detailed route with the repair on extracted wires 1:17. The GDS merge
takes 0:17 and each timing view about a minute.

Trunk
-----

``core_clk`` runs from the west pin through two BUFx12f buffers along the
spine's centre line to a BUFx16f root at the die centre. The root feeds an
H-tree of six buffers that ends at the eight lane gates, each placed in the row
below its partition's ``core_clk`` pin with its enable register beside it, and
the tap of the top's register tree. A second buffer beside the root feeds the
four bank gates and the trajectory gate. The trunk's nets route on M6 and M7 at
32 nm with 64 nm spacing. The trunk report on the routed top (``make
clock-reports``)::

    corner SS: clock arrival in ps, early / late
      lanes[1].partition/core_clk          184.4 /   213.2
      lanes[3].partition/core_clk          179.9 /   208.2
      history.banks[2].slices[0]           216.0 /   252.2
      queues.memories[1]                   247.2 /   286.4
      top flops: 2378, mean 328.0, earliest 320.4, latest 358.5
      trunk to partition pins, latest: 213.2 ps, pass
      spread at the partition pins: 4.7 ps, pass
      pin to any flop, partitions' own trees included: 358.5 ps, pass
    corner FF
      trunk to partition pins, latest: 132.0 ps, spread 3.5 ps

The history SRAM clock pins arrive from 201.5 ps (early) to 252.2 ps (late) at
SS, and the trajectory SRAM clock pins from 236.4 ps to 286.4 ps. The 13 enable
paths keep at least 402.8 ps of setup and 217.9 ps of hold at SS, and 622.3 ps
and 115.4 ps at FF, in both modes (``gate_report_11_route.rpt``).
Every enable register is clocked with the top's registers, well after its gate,
so hold is never close.

What changed on the way
-----------------------

- **SRAM clock latency.** With the SRAM clock pins at 400 ps at SS and the top's
  registers at 380 ps, 811 SRAM inputs missed their 50 ps of hold at FF by up
  to 81 ps, while the read paths kept 168 ps of hold at SS. The plan's 400 ps
  assumed registers at 550 ps. The SRAM clocks now lead the top's registers by
  about 100 ps. Hold repair after the trees then adds 1,370 buffers, 301 of
  them ahead of SRAM inputs, where it added 4,929 with the SRAMs at 400 ps.
- **Rows for the lane gates.** The gap between a partition and its SRAM row was
  exactly the two halos, so the row cut left no row near a partition pin. The
  gap is now 5.40 um, with four rows between the halos.
- **Constraints after the trees.** Port delays read before the tree kept their
  ideal form beside the ones read after it, so the repair saw the scan outputs
  400 ps short. Repair now runs in a session of its own that reads the
  constraints once, on the finished trees.
- **Core reset.** With the lane gates' enable registers at the partition pins,
  placement's buffering of ``core_rst_n`` ran through 15 small buffers and missed
  recovery by 62 ps. The reset now follows the trunk to the eight registers.
- **Macro pins off the tracks.** Detailed routing stopped (DRT-0073) on 4,070
  macro pins with no access point. The macros are now placed by the layout tool
  on the track grid, the partition columns step by whole M5 pitches (channels of
  11.958 um) and the SRAM rows move onto the M4 pitch away from the partitions.
- **Repair on clock branches.** Global route's repair put slew buffers on the
  trajectory branch (87 ps more) and on one bank branch. Every net of the
  trunk, the SRAM branches and the lane clocks is now kept from repairs.
- **Trunk net without its rule.** The net from the second trunk buffer to the
  root lost its non-default rule and layers when buffers were inserted after it,
  and routed 64 um on M4. The trunk's nets are now taken once the trunk is
  complete, and every one routes on M6 and M7. The partition pins came 10 ps
  earlier.
- **IN_CLK in shift.** With IN_CLK at 110 ps, shift mode counted the ports from
  a mean 65 ps before the top's registers at FF, and ``frame_strobe`` missed
  shift hold by 16.7 ps. The IN_CLK tree is now delayed to the register mean,
  as each ``lane_clk`` pin is to its ``core_clk`` pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - other
   * - detailed placement, ideal clocks
     - +22.0
     - 0
     - not run
     - 18,050 cells before the trees
   * - trees and repair
     - -17.3
     - -0.04
     - +10.0
     - 388 port buffers
   * - global route and repair
     - +8.7
     - 0
     - +10.2
     - no overflow, 14.2% of the tracks
   * - detailed route and repair
     - +15.0
     - 0
     - +9.9
     - 0 router markers, 0 antenna faults
   * - sign-off: slack, clocks, electrical
     - +102.9
     - 0
     - +15.0
     - all three pass

Figures up to the route are the layout tool's own, aimed at sign-off, at SS for
setup and over both modes at SS and FF for hold. Sign-off reads 21.9 ps of
clock skew, 10.4 ps of port skew and 26.7 ps of clock slew. The routed top holds
25,224 cells, 15.3% of them SLVT.

Sign-off's placement and macro checks pass on the routed top, and its antenna
check has no rules to apply. Its routing check finds 16 end-of-line keep-out
markers on M5, two at the ``traj_data[57]`` pin of each partition::

    Lef58EolKeepOut/M5: _04851_ and inst:lanes[0].partition at 37.968 222.048 um

The routed lane's abstract draws the lane's own M5 wire from that pin as an
obstruction that abuts the pin, so the top's wire, which ends on the pin, meets
its keep-out. The two are one net in the merged GDS, which the DRC deck was not
run on.

Not checked
-----------

Sign-off's DRC, LVS, power, IR, equivalence and constraint checks were not run
on the routed top, and flat timing across the levels was not run. The routing
markers above are left open. The partitions are timed by the routed lane's Liberty views
and the SRAMs by their typical-only view, so every path that touches either is
an estimate.
