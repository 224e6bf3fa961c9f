Lane abstract cut back at its pins
==================================

Sign-off's routing check on the routed top (top-trunk-1, top-ir-1) found 16
end-of-line keep-out markers on M5, two at the ``traj_data[57]`` pin of each
partition::

    Lef58EolKeepOut/M5: _04851_ and inst:lanes[0].partition at 37.968 222.048 um
    Lef58EolKeepOut/M5: _04851_ and inst:lanes[0].partition at 37.992 222.048 um

Cause
-----

The routed lane's abstract (``flow/lane/views.tcl``) draws the lane's wires as
obstructions, including the lane's own wire beyond a pin. At ``traj_data[57]``
that wire runs on from the pin's inner end for 47 nm on the pin's track, and
the abstract gives it as a rectangle of exactly the pin's width that abuts the
pin::

    PIN traj_data[57]     RECT  35.808 0     35.832 0.084
    OBS M5                RECT  35.808 0.084 35.832 0.131

The top's wire ends on the pin, so the pin's inner edge is a line end of the
top's net. M5 has a corner-only keep-out of 48 nm ahead of a line end, and the
corners of this rectangle lie on the corners of that line end. At the other pins
the obstruction ahead is wider than the pin or absent, so no corner falls in the
keep-out. In the merged GDS the pin and the wire are one net. The top's router
reads the placed abstract, which closes M1 to M5 whole, so only the sign-off
check saw the routed one.

Fix
---

Once the abstract is written, every obstruction on a signal pin's layer is cut
back along the pin's track for 48 nm beyond each end of the pin
(``view_pin_clearance``, the keep-out of both M4 and M5). The area over the
pin is left as written. The cut removes or splits 348 rectangles at the 215
signal pins. The abstract writer's option that closes every layer in use was
not taken, because it also closes the M6 bands kept for the top.

The route stage now reaches the repair on extracted wires through a hook, as
the other stages reach the layout tool's own commands. The repair is the same.

The lane's tree stage reads its constraints before the tree and again on the
built tree, in one session. Both readings were compared on ``scan_out[0]`` and
``traj_data[57]``. Setting the functional mode drops what was read before it,
and every port delay counts from a referenced register, as in a session that
reads the constraints once. Only the reference register differs, because the
tree stage chooses it with wire estimates in place and a single reading without
them. That moves the required time of ``scan_out[0]`` by 0.7 ps at SS and 2.4
ps at FF. The lane therefore needs no repair session of its own, and the stage
keeps its commands, with a note on why.

Runs
----

Both levels were rebuilt with 6 threads at 8c75b32. ``make final-lane`` gave
a routed lane, SPEF and Liberty views equal byte for byte to the previous
build's, and only the LEF abstract changed. The top's synthesis reran,
because the lane's placed abstract had been written from an older placement
of the lane and was written again. ``make route-convolver gds-convolver`` took
6:14.

.. list-table::
   :header-rows: 1

   * - figure
     - top-ir-1 (b7eec2f)
     - top-abstract-1 (8c75b32)
   * - routing check markers
     - 16
     - 0
   * - setup slack, sign-off (ps)
     - +104.4
     - +82.4
   * - hold slack, sign-off (ps)
     - +18.8
     - +18.0
   * - router markers, antenna faults
     - 0, 0
     - 0, 0
   * - cells
     - 26,609
     - 25,804
   * - lane setup and hold, sign-off (ps)
     - +22.5, +12.9
     - +22.5, +12.9

With the old abstract the same routed top gives the same 16 markers
(``--only routing``), and with the new one none. The top's slack, clocks and
electrical checks pass, and so do the lane's. The top reads 14.5 ps of clock
skew, 7.2 ps of port skew and 24.6 ps of clock slew.

The top's setup slack fell from +104.4 to +82.4 ps. The top's layout steps do
not read the routed abstract, and the route stage runs the same repair, so the
change comes from the new synthesis and placement. An earlier rebuild with the
same changes, before the dense upper mesh (at 51d7a9d), read +100.4 ps of setup
and +16.1 ps of hold, also with no routing marker.

Not checked
-----------

The top's DRC was started on the earlier rebuild and stopped after ten
minutes, at a tenth of its 243 windows, which puts the whole deck near 50
minutes with three jobs. The trunk and gate reports, flat timing, LVS, power,
IR and the gate-level runs were not repeated on the new top.
