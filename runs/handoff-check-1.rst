Stand-alone hand-off constraints and their read-back
====================================================

We rebuilt the hand-off folders of both levels from the routed build of
top-whole-1 (4cb3419) and timed each folder alone against that build. The
scripts ran from the working tree on 22787ae, before they were committed, with
4 threads::

    make -o build/lane/11_route.odb -o build/convolver/11_route.odb ... \
      views handoff-check test-handoff-check-bad

The ``-o`` list names the routed databases, the GDS, the timing views and
abstracts and the two clock reports, so that make could not redo a stage. Every
stage stamp had been compared with its inputs first, and none had changed. The
three targets took 1:31 together. A top session takes about 6 s, since the
lanes are timed by their Liberty.

What the hand-off folder holds
------------------------------

Each folder holds the GDS, the LEF, Liberty at SS, TT and FF, the routed
netlist, one SPEF and one SDC for each mode. The top's folder also holds the
trunk report and the gate enable report of the same build
(``convolver_clock_trunk.rpt``, ``convolver_gate_enables.rpt``). The kit has a
single set of extraction rules and the route stage extracts once, so one SPEF
serves every corner. It is handed off once as ``LEVEL_all_corners.spef``, in
place of three copies under corner names. The copy of ``common.sdc`` is gone,
and make removes any file that the list no longer holds.

The SDC of each mode is written by the layout tool from the committed
constraints on the routed netlist, with SS and FF loaded together as in the
route stage. Every variable, loop and helper call is replaced by what it gave,
every object by a query of its full name, and the comments of the committed
files are copied above the commands that they explain. Port delays keep their
``-reference_pin``, which is the register nearest the mean clock arrival at
both corners. At the top the lane outputs and the lanes' last scan chains have
no reference register, since no top register is on a LANE_CLK, and count from
the clock edge as in the committed constraints.

A session that reads the routed database instead of the netlist times the
design with the layout stages' margin for sign-off, which the database keeps.
In a trial session on the lane (func, SS) that gave 10.9 ps of setup and
24.2 ps of hold, where the netlist gives 16.6 ps and 32.5 ps. Both the
reference and the read-back therefore read the netlist.

Results
-------

The reference reads the routed netlist, SPEF and the committed SDC, and the
read-back reads the hand-off folder with the kit's cell and SRAM Liberty (at
the top the lane's hand-off Liberty). Both run the same script, one mode and
corner a session. Slack in ps:

.. list-table::
   :header-rows: 1

   * - run
     - setup, reference
     - setup, read-back
     - difference
     - hold, reference
     - hold, read-back
     - difference
   * - lane func SS
     - +16.60
     - +16.60
     - 0.00
     - +32.54
     - +32.54
     - 0.00
   * - lane func FF
     - +148.61
     - +148.66
     - +0.05
     - +13.19
     - +13.19
     - 0.00
   * - lane shift SS
     - +873.22
     - +873.22
     - 0.00
     - +32.54
     - +32.54
     - 0.00
   * - lane shift FF
     - +887.31
     - +887.31
     - 0.00
     - +13.19
     - +13.19
     - 0.00
   * - top func SS
     - +80.67
     - +80.61
     - -0.07
     - +47.17
     - +47.17
     - 0.00
   * - top func FF
     - +272.15
     - +272.07
     - -0.09
     - +18.24
     - +18.24
     - 0.00
   * - top shift SS
     - +617.36
     - +617.36
     - 0.00
     - +47.17
     - +47.17
     - 0.00
   * - top shift FF
     - +726.12
     - +726.12
     - 0.00
     - +18.24
     - +18.24
     - 0.00

Every read-back had no unconstrained endpoint, no warning while its SDC was
read, every loaded net annotated, and applied exactly the constraints that the
committed SDC applied when the hand-off SDC was written. The last line::

    HANDOFF PASS: 8 runs, slack within 2 ps of the reference

The only differences are on port paths (``ctrl_enable`` into the lane's enable
synchronizer, and the top's ``scan_out[18]`` from ``lanes[3]``). A session with
one corner counts port delays from the register nearest that corner's mean,
for example ``cluster[0].ring.slope_q[5][10]`` at SS and
``cluster[0].ring.gain_i[5]`` at FF in the lane, where the hand-off SDC names
``cluster[3].ring.acc_q[3][15]`` for both.

Against sign-off
----------------

Sign-off's figures come from the whole runs of the same build
(``setup_slack_MODE_CORNER_ns`` and ``hold_slack_...`` of each level's report).
Sign-off extracts its own parasitics, where our sessions read the route stage's
SPEF.

.. list-table::
   :header-rows: 1

   * - run
     - setup, reference
     - setup, sign-off
     - hold, reference
     - hold, sign-off
   * - lane func SS
     - +16.60
     - +22.51
     - +32.54
     - +32.39
   * - lane func FF
     - +148.61
     - +148.99
     - +13.19
     - +12.93
   * - lane shift SS
     - +873.22
     - +873.31
     - +32.54
     - +32.39
   * - lane shift FF
     - +887.31
     - +887.30
     - +13.19
     - +12.93
   * - top func SS
     - +80.67
     - +82.40
     - +47.17
     - +46.82
   * - top func FF
     - +272.15
     - +286.31
     - +18.24
     - +18.04
   * - top shift SS
     - +617.36
     - +624.25
     - +47.17
     - +46.82
   * - top shift FF
     - +726.12
     - +729.26
     - +18.24
     - +18.04

Hold agrees within 0.4 ps everywhere. Setup agrees within 0.4 ps in the three
lane runs whose worst path is a port into a synchronizer's set pin, and reads
1.7 to 14.2 ps worse in our sessions in the other five. At the top in func at FF both find the same worst path,
``lanes[3].partition/scan_out[0]`` to ``scan_out[18]``. Sign-off reads it about
8 ps later and its reference register about 22 ps later than our session does.
We did not trace which register sign-off chose.

Bad inputs
----------

``make test-handoff-check-bad`` builds seven bad folders from the recipe in
``tests/cases/handoff_bad`` and reads each back at one mode and corner. Every
case gave HANDOFF FAIL for its own reason:

.. list-table::
   :header-rows: 1

   * - case
     - read back
     - the check's reason
   * - lane Liberty left out at the top
     - top func SS
     - session stopped, missing ``lane/lane_ss.lib``
   * - lane SPEF left out
     - lane func SS
     - session stopped, missing ``lane_all_corners.spef``
   * - a tenth of the lane SPEF's nets left out
     - lane func SS
     - 2,777 loaded nets unannotated, setup +4.57 ps and hold -3.98 ps off
   * - core period cut to 700 ps
     - lane func SS
     - setup -187.60 ps, 204.20 ps off the reference
   * - ``lane_rst_n`` renamed in the SDC
     - lane func SS
     - 4 warnings while the SDC was read (port ``lane_reset_n`` not found)
   * - a ``source`` line added to the SDC
     - lane func SS
     - the SDC does not stand alone
   * - lane output delays left out
     - lane func SS
     - 34 unconstrained endpoints, 68 applied constraints missing

Not checked
-----------

- TT is written and handed off but not read back.
- The GDS, the LEF and the clock reports are copied and not read by the check.
- The parasitics are the route stage's extraction, not sign-off's.
- Only the layout tool's timer has read the hand-off SDC. Its lists of ports,
  cells and pins are long (the top's shift SDC is 4,537 lines), and no other
  timer's reading of them was tried.
- The comparison covers the worst setup and hold slack of each session, not
  every path. The constraints as applied are compared as a set, so their order
  is not.
- Each SDC states its units (``set_units -time ps -capacitance fF``). The timer
  warned of a unit that differs from the Liberty's in a trial session, which the
  check would fail, but no bad case holds such a line.
