Flat timing of the routed top
=============================

We timed the routed top of top-trunk-1 (2ff0680) flat, with the routed lane of
lane-route-2 (d4c63ae) in all eight partitions, about 234,000 cells. Both
netlists are read and linked from Liberty, the top's SPEF is read on the top
and the lane's on each partition with ``read_spef -path``, and the top's SDC of
the mode is applied with propagated clocks. Each mode and corner runs in a
session of its own with one corner loaded. ``make flat-timing`` ran at 0c22108
on 8 threads in 2:37 for the four sessions. A func session takes about a
minute, half of it in reading the SDC, and a shift session about 20 s. The
top's settings were being changed at the time, so the run was made with ``-o
build/convolver/11_route.odb -o build/lane/11_route.odb`` to keep make from
redoing either level.

The SPEFs are those of the route stage. The kit has one set of extraction
rules, so each file serves both corners.

How the figures are read
------------------------

- Boundary paths are the worst setup and the worst hold path to every endpoint
  through a group of partition pins (spine, trajectory, status, control, the
  lane outputs and scan), for each partition.
- The skew of a boundary path compares the launch and capture clock pins, each
  at its arrival midway between early and late, where one clock clocks both.
  Trajectory words launched by the queue SRAMs count for slack only, since
  their clock leads the registers by design.
- Insertion delays are late arrivals, from the ``core_clk`` port to every flop
  and from each partition's ``core_clk`` pin to the flops behind it.
- Skew within a partition is the spread of midway arrivals over its core tree
  and over its lane tree, and in shift, where one clock drives both, over the
  two trees together.

The lane's shift SDC leaves the hold of its synchronizers' first stages
unchecked, and the top's SDC can't name cells inside a partition, so the flat
run sets the same exception for each partition. Without it, shift at FF misses
hold by 36.5 ps from ``output_side.fifo.read_gray[0]`` into its first
synchronizer stage in ``lanes[0]``.

Results
-------

Every figure is within its limit and every slack is positive. From func at SS::

    worst setup 16.1 ps, lanes[5].partition/cluster[0].ring.acc_q[0][0]$_DFFE_PP_/QN to
      lanes[5].partition/cluster[0].ring.acc_q[7][10]$_DFFE_PP_/D
    boundary spine      setup    263.2 hold    198.5 skew   11.1
    boundary status     setup    550.8 hold     96.5 skew    9.3
    core_clk to 47050 flops 363.1 ps, pass
    partition pin to flop 145.6 ps, pass
    spread at the partition core_clk pins 3.4 ps, pass

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 12 18

   * - figure (ps)
     - func SS
     - shift SS
     - func FF
     - shift FF
     - limit
   * - worst setup
     - +16.1
     - +630.2
     - +285.9
     - +729.7
     - 0 or more
   * - worst hold
     - +32.5
     - +32.5
     - +13.2
     - +13.2
     - 0 or more
   * - boundary setup, worst group
     - +109.5 (scan)
     - +705.8 (control)
     - +285.9 (scan)
     - +794.8 (control)
     - 0 or more
   * - boundary hold, worst group
     - +96.5 (status)
     - +96.5 (status)
     - +41.3 (status)
     - +41.3 (status)
     - 0 or more
   * - spine setup / hold
     - +263.2 / +198.5
     - +9286 / +198.5
     - +546.0 / +80.9
     - +9569 / +80.9
     - 0 or more
   * - trajectory setup / hold
     - +387.9 / +112.1
     - +9411 / +112.1
     - +552.4 / +52.2
     - +9575 / +52.2
     - 0 or more
   * - skew across the boundary
     - 11.1
     - 56.2
     - 7.3
     - 40.9
     - 100
   * - skew within a partition
     - 5.7
     - 56.0
     - 7.7
     - 42.4
     - 80
   * - ``core_clk`` to every flop
     - 363.1
     - 363.1
     - 224.1
     - 224.1
     - 595
   * - partition pin to flop
     - 145.6
     - 145.6
     - 90.6
     - 90.6
     - 350
   * - spread at the partition pins
     - 3.4
     - 3.4
     - 2.5
     - 2.5
     - 30

The spine launch register reaches the operand registers of every lane, with
this slack and skew in func:

.. list-table::
   :header-rows: 1

   * - lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - setup at SS
     - 268.4
     - 303.5
     - 322.8
     - 349.4
     - 263.2
     - 293.8
     - 356.3
     - 329.2
   * - hold at FF
     - 125.5
     - 89.8
     - 80.9
     - 92.0
     - 141.6
     - 84.5
     - 90.1
     - 86.7
   * - skew at SS
     - 8.1
     - 7.7
     - 9.3
     - 11.1
     - 8.0
     - 7.6
     - 10.6
     - 11.0

In shift the skew across the boundary and within a partition rises to 56 ps at
SS. Both come from the lane tree against the core tree, which agree only as
well as the top's delay on each ``lane_clk`` pin matches its ``core_clk`` pin
(56.0 ps in ``lanes[0]`` and 35.9 ps in ``lanes[3]`` at SS).

Against the levels alone
------------------------

The worst setup and hold of the flat run both lie inside a partition.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - lane, route stage
     - lane, sign-off
     - flat
   * - setup
     - +10.4
     - +22.5
     - +16.1 (``lanes[5]``, func SS)
   * - hold
     - +12.4
     - +12.9
     - +13.2 (``lanes[3]``, a scan input, FF)

Hold inside the lane came out no worse flat than alone, where the notes on the
kit led us to expect 4 to 6 ps less. We keep the lane's 10 ps hold margin in
repair all the same.

Bad inputs
----------

``make test-flat-timing-bad`` times func at SS twice and passes only if both
fail. With lane 5's SPEF left out, the run fails on 27,557 loaded nets without
parasitics. With the core period cut to 700 ps, it fails on a setup slack of
-188.1 ps. A missing SPEF file, an instance name that does not exist and a
netlist left out each stop the session with an error.

Not checked
-----------

- The parasitics are the layout tool's extraction at the route stage, with
  couplings counted as ground, not sign-off's own extraction.
- TT is not timed.
- Skew is read on the worst setup and hold path to each boundary endpoint,
  not on every path.
- 332 drivers have no parasitics and no load (40 unused adder carry outputs in
  each lane and 12 at the top). Any other driver without parasitics fails the
  run.
- The clock figures in shift come from the same trees as in func, with the
  gates held open by ``scan_en``.

Later additions
---------------

The report now also prints the mean clock arrival over all flops, late and
midway between early and late, and the mean and latest arrival on IN_CLK and
on each partition's LANE_CLK. In release 1.0 (``runs/release-1.0.rst``) it
gave, at SS, a core_clk mean of 353.3 ps late and 327.4 ps midway over 47,050
flops, and at FF 215.4 and 200.6 ps. The integration notes use these figures.
