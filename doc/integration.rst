Integration notes
=================

These notes are for the chip team that places four convolvers on the emulator
die. The block's behaviour at its ports is in ``interface.rst``.

Clocks
------

- ``core_clk`` (1105.92 MHz) comes from the chip PLL to the west edge at the
  spine's centre line. The block's own trunk takes it from there, so the chip
  tree should end at the pin with a sharp edge and no further balancing
  against the block's flops.
- ``in_clk`` (307.2 MHz) comes from the probe-interface transport and each
  ``lane_clk<k>`` (122.88 MHz) from that lane's transmit PHY. They are
  asynchronous to each other and to ``core_clk``.
- In shift mode the chip's clock controller drives the 10 ns scan clock onto
  every clock pin and holds ``scan_en`` at 1, which opens all 13 regional
  gates.

Resets
------

Each of the ten reset pins can be asserted at any time, with or without its
clock, and is synchronized inside the block. A reset must be held for at least
two cycles of the slowest clock whose FIFO it touches (16.3 ns for a lane
reset, 6.5 ns otherwise) so that every synchronizer sees it. After release the
block's logic runs from the fifth rising edge of the domain's clock.

Sender
------

The probe transport has no back-pressure, so it must keep to the sender rules
of ``interface.rst``: the sample rate, at most four non-sample beats in a row,
and segments sent early enough. ``status_ready`` tells software when the core
accepts beats.

Scan
----

Each lane has four CORE_CLK chains and one LANE_CLK chain, and the top two
CORE_CLK chains and one IN_CLK chain, 43 chains in all, each 3,000 flops or
fewer. SDFH flops have QN only, so a chain inverts the data at every flop. The
reset synchronizers and the first stage of every data synchronizer are left out.

Pins and views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edge
     - pins
   * - west
     - clocks and resets of the core and IN_CLK, probe stream, frame strobe,
       status, scan
   * - north
     - ``lane_clk``, ``lane_rst_n``, ``lane_data`` and ``lane_valid`` of lanes
       0 to 3, above their lanes
   * - south
     - the same for lanes 4 to 7

The hand-off views are the GDS and LEF of the block and of the lane
partition, Liberty for the SS, TT and FF corners, the netlist, SPEF and an SDC
for each mode, built by ``make views``. The block routes to M7 and carries its
power mesh on M8 and M9. The chip grid should reach the M9 straps on a 50 um
grid, which is how the block's static drop was analysed.

Power
-----

The static IR-drop limit of 2.5% per rail is shared as 0.7% inside a lane and
1.8% across the top. The chip grid's own drop to the M9 straps comes on top of
these figures.
