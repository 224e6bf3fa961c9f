Speed grade study on the 2.0 layouts
====================================

Before any change for release 3.0, we timed the routed layouts of release 2.0
with the grade's constraints: CORE_CLK 0.822 ns, IN_CLK 2.9593 ns, LANE_CLK
7.3982 ns, crossings and reset pins bounded by 822 ps in both modes, and the
lane's CORE_CLK ports split 544 ps outside and 251 ps inside (``doc/plan.rst``,
Speed grade). Nothing in the layouts changed.

Method
------

The layouts are those of the release 2.0 run (``runs/release-2.0.rst``, commit
e208c03, its build folder unchanged). A scratch checkout of that commit took
the grade's ``constraints/*.sdc``, and we ran sign-off's timing groups on each
level with the 2.0 configurations, whose lane port budgets were set to 544 ps
and whose designs' ``target_ns`` were the grade's periods::

    signoff run LANE_CONFIG --only timing --out .../speed/lane
    signoff run TOP_CONFIG --only timing --out .../speed/convolver

The top was timed with the 2.0 lane's Liberty views, as sign-off does. Flat
timing ran the project's ``flow/flat_timing.tcl`` on both routed netlists and
SPEFs with the grade's top constraints, at SS and FF in both modes. The class
tables come from ``python3 flow/slack_classes.py RUN`` on each sign-off folder,
which sorts every endpoint of sign-off's timing tables by the kind of path.
The script fails on a folder without tables or a slack line it cannot read.

Result
------

Two items miss. The top fails sign-off's minimum-period check on the lane's
view: the 2.0 view gives ``core_clk`` a minimum period of 877.9 ps at SS,
written with the 2.0 constraints, against 822 ps::

    fail min_period/func/SS: -0.055915 ns (at least 0), lanes[0].partition/core_clk;
    8 of 8 endpoints miss, by 0.4473 ns in all

Flat timing misses by 18.5 ps on ``frame_strobe`` into the sequencer::

    flat_timing func_SS: worst setup -18.5 ps, frame_strobe to sequencer.idle_q[2]$_SDFFE_PP0P_/D
    flat_timing func_SS: boundary worst setup 72.7 ps, hold 98.7 ps, skew 15.1 ps, pass

The same path has +0.2 ps in the top's own run. It starts with the port delay
of 360 ps counted from the mean clock arrival over the flops, which flat timing
takes over the whole die (380 ps at SS, most of it the partitions' flops), and
passes two hold buffers and four gates. Every other item passes, with thin
margins at SS: the lane's complex sums at +4.5 ps and the top's ports at
+0.2 ps.

Worst slack (ps) by class at SS (setup) and FF (hold), functional mode
unless noted. The 2.0 column is the release 2.0 run at its own clocks, from
the same script.

.. list-table:: Lane
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - class
     - endpoints
     - 2.0
     - grade
     - worst path at the grade
   * - setup, registers (CORE_CLK)
     - 11,568
     - +86.7
     - +4.5
     - ``cluster[1].mac.iq_low[0]`` to ``product_q[24]``
   * - setup, ports (544 ps outside)
     - 210
     - +68.5
     - +42.3
     - trajectory data to its boundary register
   * - setup, crossing bounds
     - 42
     - +37.1
     - +11.1
     - ``ctrl_enable`` to ``enable_sync.stage_q[0]``
   * - setup, recovery
     - 9
     - +40.9
     - +14.9
     - ``ctrl_enable`` to ``enable_port_sync.second``
   * - setup, gate enables
     - 60
     - +379.0
     - +296.8
     -
   * - hold, registers at FF
     - 11,568
     - +11.1
     - +11.1
     - ``product_last`` to ``sum_q[6]`` (SI)
   * - hold, gate enables at FF
     - 60
     - +103.7
     - +103.7
     -
   * - removal in shift at FF
     - 5
     - +6.8
     - +6.8
     - ``ctrl_enable`` to ``enable_port_sync.second``

.. list-table:: Top (lanes by their 2.0 views)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - class
     - endpoints
     - 2.0
     - grade
     - worst path at the grade
   * - setup, registers (CORE_CLK)
     - 4,469
     - +158.8
     - +76.6
     -
   * - setup, ports
     - 1,626
     - +82.4
     - +0.2
     - ``frame_strobe`` to ``sequencer.idle_q[2]``
   * - setup, partition pins
     - 1,176
     - +120.3
     - +71.0
     -
   * - setup, SRAM pins (typical view)
     - 2,206
     - +228.6
     - +146.4
     -
   * - setup, crossing bounds
     - 110
     - +488.1
     - +406.1
     -
   * - setup, gate enables
     - 13
     - +424.7
     - +342.5
     -
   * - minimum period of the lane view
     - 8
     - +26.3
     - -55.9
     - 877.9 ps against 822 ps
   * - hold, registers at FF
     - 4,693
     - +18.0
     - +18.0
     -
   * - hold, partition pins at FF in shift
     - 1,176
     - +16.8
     - +16.8
     -
   * - hold, SRAM pins at FF
     - 1,992
     - +49.1
     - +49.1
     -

Flat at the grade: setup -18.5 ps (above), hold +11.2 ps at FF; boundary paths
at SS: spine +180.3, trajectory +276.6, control +256.2, status +427.4, scan
+72.7 ps; skew across the boundary 15.1 ps (func) and 52.3 ps (shift).

What it means for 3.0
---------------------

- The lane needs a view written at the grade, so that its minimum period
  reflects the grade's constraints, and the top must be built against it.
- The lane's register paths and crossing bound have only a few ps; synthesis
  and repair at the grade are the first step (plan, K1).
- The top's ports need about 20 ps more than the top alone shows, for flat
  timing (plan, K4).
- Hold does not change with the period.

Not run: the lane and top gate reports, the trunk report and the SLVT and IR
checks on the 2.0 layouts at the grade (the layouts are unchanged, so insertion,
spread, SLVT and IR are those of ``runs/release-2.0.rst``).
