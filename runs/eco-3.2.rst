Release 3.2 fix: clear mask on the spares of the routed 3.1 top
================================================================

This is the record of the metal-only attempt at release 3.2. It ran with the
scripts of commit 5106b7c, and its records and checks landed up to commit
ac12577. The fix missed the grade, and release 3.2 makes it in the base layers
instead, with the top laid out again from the 3.2 RTL
(``runs/release-3.2.rst``).

The stage's scripts, its patch, its bad inputs and its picture left the tree at
commit f313cb6 and stay at ac12577. Every script ran only on a routed 3.1
database with a plan for this one fix, and the plan's search (the clear tree's
root, the length check's zero tests) served only the clear mask. Once the mask
is in ``rtl/``, no target builds a 3.1 database, so the scripts would stay in
the tree with no target to run them. The general procedure (rewiring from tie
nets, routing the changed nets with every other net held, the splice that
stops on a moved cell, the checks and ``make test-eco-bad``) is described in
``doc/plan.rst``, A metal-only fix, and a later metal fix starts from the
scripts at ac12577.

Cause
-----

A clear-status packet cleared every sticky status bit. The chip's controller
reads the status ports and then sends the clear in band, so an event that set a
bit between the read and the parse was cleared unseen. From release 3.2 the
clear carries a mask in header bits [20:0], one bit for each sticky bit, and a
zero mask clears every bit as before (``doc/interface.rst``, Clear mask). The
change was reviewed with only the interface and the change to read before any
RTL was written (``doc/design_review.rst``, rows Y1 to Y18).

Logic
-----

The change was ``eco/status_clear_mask.patch``, with the committed ``rtl/``
left as at 3.1. ``top_status`` clears bit ``b`` on ``clear & mask[b]``, and the parser
gives ``mask`` as all ones where the header's [20:0] is zero. All eleven bench
runs pass on the patched RTL; the ten earlier runs are unchanged, and the new
run ``clear_mask`` fails on the 3.1 RTL with 31 errors. Synthesized alone, the
patched RTL gives 14,596 cells and 3,981 registers (3.1: 14,650 and 3,981).

On the 3.1 netlist the clear reaches the 21 sticky registers through one tree
of buffers from ``_05927_``, the opcode decode: 19 registers take it inverted
and two true. The plan (``flow/convolver/eco_plan.py``) finds each register's
entry pin by query, keeps its branch of the tree, and builds the rest from
spares:

- beside the register's gate: ``clear_n = OAI21(m, zero, clear)``, with the
  clear inverted back from its branch and the mask bit from its inverted copy;
  where no island within 15 um has an OAI21 free,
  ``clear_n = NAND2(clear, NAND2(m_n, INV(zero)))``;
- near the head registers: ``zero`` from the length check's own zero tests of
  bits 3 to 8 and 9 to 15 (found by query and by simulation of their cones) and
  the QN of the other eight bits, by a NAND2 and NOR2 tree;
- ``zero`` reaches the 21 gates by a tree of spare buffers, and each mask bit
  its gate by a buffer beside its head register and one about every 35 um.

Functions map onto spare types by the tie net: a NAND2 is a NAND2x1, an OAI21x1
or an AOI21x1 with one input left on the tie net, and an inverter an INVx1 or a
NOR2x1. Islands are chosen nearest to the entry pin, the head registers or the
point along a net.

The stage
---------

``make eco-convolver RELEASE=3.2`` ran the plan and three layout sessions on
the 3.1 top's routed database (``11_route``), and wrote ``13_eco``:

1. ``eco.tcl`` rewires spares from their tie nets to the patch's nets and the
   register gates from the clear tree, removes the wiring of every net whose pins
   changed, and writes the edited DEF. No cell is added, removed, resized or
   moved.
2. ``eco_route.tcl`` reads that DEF, turns every other routed net into a special
   net whose shapes are special wires, so that the router treats them as fixed,
   and routes the changed nets by global and detailed routing. A held net that
   the router meets with a violation is routed again with the changed nets in
   the next round; where only changed nets meet, their spares are given up and
   the next round plans again.
3. ``eco_splice.py`` takes the changed nets' wiring into the edited DEF, which
   holds every other net as at 3.1, and fails if a cell moved.
4. ``eco_final.tcl`` reads the result, checks wiring and antennas, extracts,
   times every sticky register against 3.1 and the plan's estimate, and fails
   on a register short of setup or of the 10 ps hold margin.

Results
-------

Run on the development build, whose 3.1 databases are those of the 3.1 release
run (routed DEF 7c98a480), with the scripts of commit 5106b7c, twice with the
same result:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - figure
     - value
   * - spares used
     - 159 in 35 islands (NAND2, NOR2, OAI21, AOI21, INV and BUFx2; no flop)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (sign-off's frozen check, 9 of 9 items, ``--only
       frozen,equiv``)
   * - nets rerouted
     - 227 by the stage and by sign-off: 159 new, 67 whose pins changed, 1 held
       net released for a router violation (round 1 of 2); 26,874 nets held
       as at 3.1
   * - added wire, planned / routed
     - 3,657 um (half perimeter of each net's pins) / 3,683 um (4,533 um on the
       changed nets against their 851 um at 3.1)
   * - router violations, wiring faults, antennas
     - 0, 0, 0
   * - sign-off's equivalence of ``13_eco.v`` with the patched RTL's synthesis
     - PASS, 6 of 6 items
   * - our equivalence step, ``13_eco.v`` against the patched RTL (``make
       equivalence-eco RELEASE=3.2``)
     - equivalent, from a reset of every domain, 28 boxes compared at their
       pins; the 3.1 top against the same RTL is not equivalent, as it must
       be (``make test-equivalence-eco-bad``)
   * - worst setup at a sticky register, SS func
     - -1,023.6 ps (``status.underrun_q[7]``); 3.1: +102.9 to +280.0 ps
   * - worst hold at a sticky register, FF
     - +9.2 ps (``status.strobe_error_q``; 3.1 +9.8 ps), under the flow's
       10 ps margin

The fix does not meet the grade's period, so it is not signed off and no GDS,
views or sign-off run of 3.2 exist. Every sticky register misses setup
(``build/convolver/13_eco.slack``; planned is the 3.1 slack less the plan's wire
cost of the detour through the leaf's spares):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - register
     - 3.1 setup (ps)
     - planned
     - measured
     - hold
   * - ``strobe_error_q``
     - +131.4
     - +96.1
     - -324.7
     - +9.2
   * - ``sample_error_q``
     - +183.1
     - +160.3
     - -546.0
     - +30.3
   * - ``packet_error_q``
     - +280.0
     - +253.1
     - -617.4
     - +33.5
   * - ``segment_dropped_q``
     - +102.9
     - +72.2
     - -820.2
     - +30.5
   * - ``ingest_overflow_q``
     - +180.6
     - +146.5
     - -404.8
     - +35.8
   * - ``underrun_q[0]`` to ``[7]``
     - +128.7 to +197.2
     - +112.9 to +179.9
     - -630.6 to -1,023.6
     - +30.9 to +45.8
   * - ``lane_overflow_q[0]`` to ``[7]``
     - +126.9 to +203.8
     - +76.3 to +180.5
     - -690.3 to -967.6
     - +27.7 to +43.2

Checks of the patched RTL
-------------------------

Sign-off's bench group under ``signoff/convolver-3.2.toml`` (``make
bench-convolver RELEASE=3.2``, on the patched copy): lock 2 of 2, design 14 of
14, bench 23 of 23 (the eleven runs), coverage and mutants pass. Mutants caught:
28 of 30 over all modules and 19 of 20 in control logic (3.1: 28 and 18). The
draw put two mutants in the new logic, 3 (``segment_dropped_q``'s hold term
stuck at 0) and 95 (the clear stuck at 0 in ``clear_segment_dropped``), and
``clear_mask`` catches both. The survivors are those of 3.1 under new numbers:
4 is 3.1's top 3, bit 1 of lane 0's ``close_count_q`` inverted at the
subtractor, equivalent (``runs/mutants-3.1.rst``); 21 is equivalent as before;
105 holds lane 7's gate open, as 3.1's top 104, and only our pin check sees it.

The picture of the top after the fix (``doc/images/convolver-eco-3.2.png`` at
commit ac12577, drawn by ``make -o build/convolver/13_eco.odb picture-eco
RELEASE=3.2``) frames the 35 islands whose spares the plan uses in orange and
the other 45 in purple. The head registers sit at the spine's west end, near
islands 8 and 14, and the sticky registers on the spine and along the outer
edges of the two SRAM rows.

Forms of the plan tried
-----------------------

Each was run through the same stage on the same database; only the last is
kept in the repository, so the earlier figures do not rebuild from it.

.. list-table::
   :header-rows: 1
   :widths: 58 14 28

   * - form
     - spares
     - worst setup
   * - zero test of all 21 bits, the OR fanned out by one star of buffers, two
       NAND2 at each leaf
     - 109
     - -1,570.5 ps
   * - the same with the length check's zero tests and a tree beside the head
       registers
     - 97
     - -1,492.1 ps
   * - ``m | zero`` formed beside the head registers and carried to the leaves
     - 123
     - -991.0 ps
   * - the zero test registered in three groups from the head register's next
       value (a second RTL patch), carried the same way
     - 136
     - -862.1 ps
   * - that RTL with the one-gate leaf and the buffer tree above
     - 193
     - -266.8 ps at the sticky registers, -479.9 ps into the zero-test flops
   * - the one-gate leaf and buffer tree with the zero test in the parse cycle
       (kept)
     - 159
     - -1,023.6 ps
   * - the same with all 21 QN nets in the tree
     - 172
     - -1,233.2 ps

The registered zero test left the sticky registers closest, but its flops take
the head register's next value, which arrives about 1,100 ps after the edge
through the FIFO's read pointer, so no gate fits in front of them. That RTL was
dropped and the patch keeps the test in the parse cycle.

Why the reach estimate did not hold
-----------------------------------

The plan's reach (20 um at the top) prices a spare beside an existing path. This
fix builds new paths across the top: the head registers sit near (50, 167) um
and the sticky registers in three rows at y = 119, 170 and 219 um from x = 57 to
169 um, up to 165 um away. Spares are x1 gates and BUFx2 in islands 20 to 40 um
apart, so each stage drives 20 to 40 um of wire:

- The zero test is ready near the head registers about 830 ps after the clock
  edge at best (``spare_9_10`` at 1,208.5 ps, launch at 379.9 ps), because the
  length check's own zero test of bits 9 to 15 is itself late (917.4 ps) and
  the eight other bits add three levels.
- Six spare buffers carry it about 190 um to lane 7's row in 720 ps, where it
  would have to arrive by about 900 ps after the cycle's start. The 3.1 clear
  tree, with BUFx4 and BUFx6f cells, covers 120 um in about 220 ps.
- The plan's 2.25 ps per um plus the gate counts the wire alone; the routed
  stages took 60 to 200 ps each at SS.

A metal-only fix on these spares can't bring a 21-bit zero test to registers
130 to 165 um away within one cycle at 822 ps, and none of the seven forms came
within 260 ps.

The top laid out again
----------------------

To see whether the patched RTL itself meets the grade, we laid the top out
again from it, every layer new, in a scratch clone of commit 01bbdf8 with the
patch applied to ``rtl/`` and the 3.1 lane's build copied in, by ``make
route-convolver``, and ran ``signoff run signoff/convolver-3.1.toml --only
timing`` on the result. This is not a metal-only fix: it changes every mask of
the top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top laid out again
     - release 3.1
   * - flow, 9_global_route / 11_route worst setup (ps)
     - -40.8 / -3.1
     - -50.9 / -13.8
   * - sign-off setup, func SS / shift SS (ps)
     - +63.7 / +551.6
     - +68.4 / +537.9
   * - sign-off hold, func FF (ps)
     - +16.5
     - +17.9
   * - sign-off timing group
     - slack, corners, clocks, electrical, parasitics, sdc, constrained and
       exceptions pass
     - the same

Nothing else of sign-off was run on it. Its spare stage placed the islands anew
(79 islands, 1,501 spares and 79 tie cells). Its floorplan let the router's
pin placer place the pins again, and 213 of the 501 signal pins moved from
their 3.1 places, so the trial did not keep the top's LEF pins. Release 3.2
places every pin from a table of the 3.1 pins.

What came of it
---------------

- The fix was not made on the metal. Release 3.2 lays the top out again from
  the 3.2 RTL, with the 3.1 pins, floorplan, grid, trunk, gates and spare plan
  (``doc/plan.rst``, Clear mask, and ``runs/release-3.2.rst``). A clear that
  acts a cycle or two after its parse was not taken.
- Sign-off's frozen check reads ``layers`` as layers held, and a V1 on a spare's
  M1 pin counts as M1: a trial with the plan's table, which held M1, failed on
  209 such vias. A later metal-only configuration holds the power mesh layers
  instead (``doc/plan.rst``, A metal-only fix).
