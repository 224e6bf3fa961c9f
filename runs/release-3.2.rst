Release 3.2
===========

Release 3.2 is commit 024d3ad: release 3.1 with a clear mask in the
clear-status packet (``doc/interface.rst``, Clear mask), made in the base
layers. The top was laid out again from the 3.2 RTL at the grade, with 3.1's
floorplan, power grid, trunk, gates and spare plan, and its pins placed from
the table of the 3.1 pins. The lane is release 3.1's. A metal-only fix on the
3.1 spares was tried first and missed the grade (``runs/eco-3.2.rst``). We made
a fresh clone of 024d3ad in the project folder, linked ``build`` to an empty
folder, and ran::

    make signoff SIGNOFF_FLAGS=--release

This builds the lane from its RTL to GDS, views and hand-off set, the top
against the lane's placed abstract and routed views to its GDS, views and
hand-off set, runs the whole sign-off of the lane under
``signoff/lane-3.1.toml`` and of the top under ``signoff/convolver-3.2.toml``
with the release bars, and then our own scripts. It took 110 minutes on 8
threads, from 20:28 to 22:18, on a shared machine; a rehearsal of CI held to
six processors ran beside it for 15 minutes.

Summary
-------

From ``build/make-signoff-3.2/summary.txt``::

    PASS  gds-lane                349 s
    PASS  handoff-lane             98 s
    PASS  gds-convolver           516 s
    PASS  handoff-convolver        88 s
    PASS  signoff-lane            905 s
    PASS  signoff-convolver      1876 s
    PASS  equivalence              31 s
    PASS  scan                    120 s
    PASS  xcheck                    1 s
    PASS  gating                    1 s
    PASS  gating-netlist           40 s
    PASS  test-gating-netlist-bad     12 s
    PASS  xcheck-netlist           13 s
    PASS  test-xcheck-netlist-bad     14 s
    PASS  pin-check-netlist       167 s
    PASS  pin-check-netlist-x     169 s
    PASS  slvt                     12 s
    PASS  clock-reports            13 s
    PASS  lane-gate-report         18 s
    PASS  flat-timing             129 s
    PASS  handoff-check            76 s
    PASS  test-handoff-check-bad     30 s
    PASS  lane-pins                 5 s
    PASS  test-lane-pins-bad        6 s
    PASS  convolver-pins           13 s
    PASS  test-convolver-pins-bad     13 s
    PASS  formal-units            282 s
    PASS  formal-fifo             119 s
    PASS  spares-lane               9 s
    PASS  spares-convolver         16 s
    PASS  test-spares-bad           5 s
    PASS  test-crossing-holds-bad      4 s
    PASS  clear-faults              1 s
    PASS  test-clear-faults-bad      1 s
    PASS  mtbf                   1441 s
    PASS  test-mtbf-bad             4 s
    PASS  test-mtbf-paths-bad       9 s

    SIGNOFF PASS lane-3.1: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS convolver-3.2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNED OFF: all 37 steps passed

Both whole runs report ``release: true`` and no check left unrun. The clone sat
in the project's folder, so ``lock`` compared the limits and the locked
testbench (0 of 91 locked files missing or changed) and passed in both runs.
Both ``record`` checks pass 16 of 16 against ``runs/signoff.csv``, whose 3.2
rows were written by a whole run of the same commit's top in the project's own
build (``--record``), and the lane's by the 3.1 runs. The release build's
routed DEFs are byte-identical to those of that build (lane ``fa58fe7a``, top
``56b226b8``), and every sign-off figure of the top equals it but the
simulator's time. The goals pass: the grade's periods (0.822, 2.9593 and
7.3982 ns), lane power 12.20 mW against 14.18 mW, top power 184.3 mW against
199.5 mW, and both outlines.

The lane
--------

The lane was built again from the same RTL and settings as in 3.1, and came
out the same: its synthesized netlist, its routed DEF (``fa58fe7a``) and its
LEF and Liberty views are byte-identical to those of the 3.1 release run. Its
GDS has the same size and differs in 1,314 bytes, the first of them in the
date fields of the library and cell records; we did not compare the two by a
layout XOR. Its sign-off figures are those of 3.1.

On the way to the release
-------------------------

Three of our own checks failed on development builds of the 3.2 top before
the release run, and each failure led to a change in the flow or a check, not
to a waiver:

- The router's pin placer moved 213 of the 501 signal pins (below). The
  floorplan now places them from the table of the 3.1 pins.
- The spare report failed reach at lane 4's gate enable register, 33.07 um
  from the nearest island against 20 um. The clock tree stage moves the lane
  gates' enable registers beside the partitions' ``core_clk`` pins after the
  spare stage, and 3.1 had come within 19.87 um by chance. The spare stage
  now counts those places (``doc/plan.rst``, Spare cells; review row Z2), and
  the 3.2 top has an 80th island beside lane 4's gate.
- The failure-rate table found first stages with a load, a data slew and a
  cell outside the characterization. The characterization now covers them,
  and the table checks the data slew as well (``runs/mtbf-1.rst``).

A whole sign-off of the top under ``signoff/convolver-3.2.toml`` with
``--record`` on the final development build wrote the 3.2 rows of
``runs/signoff.csv`` (SIGNOFF PASS, 29 checks, record not compared), and
our own scripts passed on that build.

Pins and outline of the top
---------------------------

The router's pin placer, which placed the top's pins in 3.1, moved 213 of the
501 signal pins when it met the 3.2 netlist. From 3.2 on, the floorplan places
every pin on its shape in ``flow/convolver/pins.txt``, a table generated from
the 3.1 top abstract, and stops on another outline or another port list.
``make convolver-pins`` compares the 3.2 LEF with the table, and ``make
test-convolver-pins-bad`` shows it failing on a pin moved by a track. We also
compared the 3.2 LEF with the 3.1 release run's once, whole: the SIZE line and
every PIN section are identical, and only the obstructions differ, since they
follow the new routing.

Against release 3.1
-------------------

Sign-off figures of the top (both releases' whole runs; the 3.1 column is the
3.1 release run):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - 3.1
     - 3.2
     - limit
   * - setup slack, func SS / FF
     - +68.4 / +228.4 ps
     - +59.5 / +227.5 ps
     - 0 or more
   * - setup slack (recovery included), shift SS / FF
     - +537.9 / +639.8 ps
     - +557.7 / +655.0 ps
     - 0 or more
   * - hold slack, SS / FF, both modes
     - +44.6 / +17.9 ps
     - +40.0 / +15.5 ps
     - 0 or more
   * - worst setup at the 21 sticky registers, func SS
     - +181.8 ps
     - +131.6 ps
     - 0 or more
   * - clock arrival, CORE_CLK, SS
     - 352.6 ps
     - 345.6 ps
     -
   * - clock skew / port skew
     - 20.5 / 9.9 ps
     - 22.7 / 10.5 ps
     -
   * - static IR drop, VDD
     - 0.694% (4.86 mV)
     - 0.643% (4.50 mV)
     - 1.8%
   * - static IR drop, VSS
     - 1.760% (12.32 mV)
     - 1.207% (8.45 mV)
     - 1.8%
   * - power at TT, workload, core clock at 0.822 ns
     - 184.6 mW
     - 184.3 mW
     - goal 199.5 mW
   * - synthesized cells (sign-off's count)
     - 14,622
     - 14,568
     - 42,000
   * - placed cells, spares among them
     - 26,636 (1,600)
     - 26,364 (1,600)
     - 28,000
   * - cell area
     - 3,654.0 um2
     - 3,631.2 um2
     -
   * - wire length, vias
     - 451,298 um, 290,124
     - 450,541 um, 290,330
     -
   * - SLVT share, top / chip
     - 18.0% / 12.2%
     - 17.6% / 12.1%
     - 28%
   * - spare islands, farthest register (spare report)
     - 80, 19.87 um
     - 80, 18.63 um
     - 20 um
   * - DRC, judged rules
     - 0
     - 0
     - 0
   * - coverage, mutants all / control
     - 100%, 28 of 30 / 18 of 20
     - 100%, 28 of 30 / 19 of 20
     - 90%, 26 / 14

The worst drop stays on VSS in the rows between lane 7's partition row and its
SRAM row (168.9, 119.3 um in 3.2, 215.1, 119.3 um in 3.1), with 0.59 points
less of it. The grid is that of 3.1 and was not changed.

Worst slack in ps by class of path, from ``python3 flow/slack_classes.py`` on
each sign-off folder, functional mode, at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - class
     - check
     - 3.1
     - 3.2
   * - ports
     - setup
     - +68.4
     - +59.5
   * - partition pins (lane view)
     - setup
     - +76.0
     - +84.5
   * - registers, CORE_CLK
     - setup
     - +114.1
     - +128.3
   * - SRAM pins (typical view)
     - setup
     - +213.8
     - +176.2
   * - gate enables
     - setup
     - +320.8
     - +310.1
   * - crossing bounds
     - setup
     - +451.2
     - +458.5
   * - reset recovery
     - setup
     - +537.9
     - +557.7
   * - registers, IN_CLK
     - setup
     - +2,529.8
     - +2,454.9
   * - registers, CORE_CLK
     - hold
     - +17.9
     - +15.5
   * - registers, IN_CLK
     - hold
     - +22.3
     - +19.3
   * - partition pins (lane view)
     - hold
     - +31.6
     - +28.6
   * - ports
     - hold
     - +30.7
     - +36.7
   * - SRAM pins (typical view)
     - hold
     - +38.2
     - +39.8
   * - gate enables
     - hold
     - +127.6
     - +128.3

The worst setup path is a port path in both, ``frame_strobe`` into the
sequencer, which the new logic does not touch.

Our own steps against 3.1:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 3.1
     - 3.2
   * - flat timing, setup / hold at worst
     - +58.9 / +10.3 ps
     - +64.7 (func SS) / +10.3 ps (FF, inside a lane)
   * - skew across the boundary, func SS / func FF / shift SS / shift FF
     - 12.1 ps at worst in func, 16.7 ps in shift at FF
     - 12.7 / 16.2 / 23.4 / 16.2 ps
   * - skew inside a partition, same order
     - 17.0 ps at worst in func, 21.8 ps in shift at FF
     - 17.0 / 14.9 / 24.8 / 20.6 ps
   * - insertion, pin to any flop / inside a partition, SS (flat timing)
     - 391.0 / 180.6 ps
     - 389.4 / 180.6 ps
   * - trunk to the partition pins, latest / spread, SS
     - 212.4 / 1.4 ps
     - 210.8 / 2.0 ps
   * - the 13 gate enables, setup / hold at worst
     - +258.5 / +122.5 ps
     - +248.0 / +124.9 ps
   * - the lane's 60 gate enables
     - +207.4 / +77.7 ps
     - the same lane
   * - hand-off read-back, worst difference
     - 0.49 ps
     - 0.49 ps
   * - partition pin check, runs from 0 and from X
     - 10 and 10 pass
     - 12 and 12 pass
   * - scan shift
     - 43 chains, 51,320 flops
     - 43 chains, 51,320 flops
   * - synchronizer failure rate, four blocks
     - once in 4.62 x 10^10 years
     - once in 1.48 x 10^10 years (the 3.1 layouts under the 3.2
       characterization: 3.69 x 10^10)

Release 3.1 from its commit
---------------------------

Release 3.1 is built from ef1c8ea. From a fresh clone of it with an empty build
folder, ``make gds-lane gds-convolver`` (8 threads) rebuilt both 3.1 levels
from their RTL through their GDS in 10 minutes, while the development build's
sign-off ran beside it: the routed DEFs are byte-identical to those of the 3.1
release run (lane ``fa58fe7a``, top ``7c98a480``). The GDS files were not
compared.

Not run
-------

- No workload at every grade clock: the locked testbench keeps IN_CLK and the
  lane clocks at the specification's rates.
- DRC ran on sign-off's sample of windows, not the whole of either die.
- No run drops a clear at a full ingest FIFO (row Y17), and row Y9 has no case
  (``runs/mutants-3.2.rst``).
- The lane's bench, mutants and gate-level runs were not run with the two new
  top runs; the lane did not change.
