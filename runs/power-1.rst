Lane power, release 1.1
=======================

Where the lane's power goes at the workload, before any change for release
2.0. The source is the whole sign-off run of ``signoff/lane-1.1.toml`` in the
release 1.1 run (``runs/release-1.1.rst``, commit 78a718f): its power check
(routed lane with its TT parasitics, activity of the testbench run
``test=workload`` in mode ``func``, ``core_clk`` at 0.9042 ns and ``lane_clk``
at 8.138 ns, TT corner) reported 17.72 mW, of which internal 11.88 mW,
switching 5.83 mW and leakage 0.013 mW, and by sign-off's classes clock
2.81 mW, sequential 9.79 mW and combinational 5.12 mW. 100% of 109,780 pins
were annotated from the simulation.

Method
------

Sign-off's power check writes the power of every instance. We ran::

    python3 flow/power_breakdown.py SIGNOFF/power/instances.tsv \
        SIGNOFF/layout/final.v --label "release 1.1 lane"

on that run's folder. The script puts every register into a unit by its
name. Every other logic cell goes to the units of the registers its output
reaches through logic, in equal shares where it reaches several. The clock
tree is the cells on the nets from the clock pins to the registers' clock
pins; its column "tree by sinks" shares each tree cell's power among the units
of the registers below it. Its classes add up to sign-off's: registers are
sign-off's sequential power, the clock tree its clock power, logic and hold
buffers its combinational power. The script fails on an instance it cannot
place, a line it does not understand, or units that do not add up to the
total; we saw it fail on the first try, where fill cells that are missing
from the netlist stopped it, and it now accepts those only when they draw
nothing.

The staging file's words belong to the ring they feed (six words a cluster).
The tables below are the script's output, unedited.

Power by unit (release 1.1 lane), mW

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - clock tree
     - logic
     - total
     - share
     - tree by sinks
   * - clock tree
     - 0.000
     - 2.813
     - 0.000
     - 2.813
     - 15.9%
     - 
   * - multiply-accumulator 3
     - 0.733
     - 0.000
     - 0.894
     - 1.627
     - 9.2%
     - 0.172
   * - multiply-accumulator 1
     - 0.728
     - 0.000
     - 0.877
     - 1.605
     - 9.1%
     - 0.174
   * - multiply-accumulator 2
     - 0.730
     - 0.000
     - 0.874
     - 1.603
     - 9.0%
     - 0.173
   * - multiply-accumulator 0
     - 0.719
     - 0.000
     - 0.810
     - 1.529
     - 8.6%
     - 0.171
   * - gain ring 0
     - 1.072
     - 0.000
     - 0.398
     - 1.470
     - 8.3%
     - 0.268
   * - gain ring 3
     - 1.086
     - 0.000
     - 0.345
     - 1.431
     - 8.1%
     - 0.265
   * - gain ring 2
     - 1.079
     - 0.000
     - 0.350
     - 1.429
     - 8.1%
     - 0.267
   * - gain ring 1
     - 1.065
     - 0.000
     - 0.332
     - 1.397
     - 7.9%
     - 0.270
   * - boundary registers
     - 0.325
     - 0.000
     - 0.168
     - 0.493
     - 2.8%
     - 0.083
   * - staging for ring 2
     - 0.445
     - 0.000
     - 0.008
     - 0.453
     - 2.6%
     - 0.190
   * - staging for ring 0
     - 0.445
     - 0.000
     - 0.006
     - 0.451
     - 2.5%
     - 0.192
   * - staging for ring 1
     - 0.444
     - 0.000
     - 0.005
     - 0.449
     - 2.5%
     - 0.193
   * - staging for ring 3
     - 0.444
     - 0.000
     - 0.004
     - 0.448
     - 2.5%
     - 0.189
   * - output FIFO and delivery
     - 0.386
     - 0.000
     - 0.027
     - 0.413
     - 2.3%
     - 0.175
   * - segment control
     - 0.051
     - 0.000
     - 0.003
     - 0.054
     - 0.3%
     - 0.022
   * - input sequence
     - 0.037
     - 0.000
     - 0.011
     - 0.048
     - 0.3%
     - 0.010
   * - port buffers and output logic
     - 0.000
     - 0.000
     - 0.009
     - 0.009
     - 0.0%
     - 0.000
   * - total
     - 
     - 
     - 
     - 17.722
     - 100%
     - 2.813

Power by class (release 1.1 lane), mW

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
     - total
   * - registers
     - 5654
     - 8.698
     - 1.089
     - 0.0026
     - 9.789
   * - clock tree
     - 162
     - 0.910
     - 1.902
     - 0.0006
     - 2.813
   * - logic
     - 19326
     - 2.092
     - 2.792
     - 0.0097
     - 4.894
   * - hold buffers
     - 961
     - 0.181
     - 0.046
     - 0.0001
     - 0.226
   * - total
     - 26103
     - 11.880
     - 5.829
     - 0.0131
     - 17.722

Reading
-------

- Registers draw more than half (9.79 mW). From the same table, a register
  whose value does not change draws 1.16 uW (the staging file's words, idle on
  most cycles) and one that changes on most cycles about 2 uW. Almost all of it
  is the clock pin's internal power, which a clock gate removes and an enable
  multiplexer does not.
- Each gain ring draws 1.40 to 1.47 mW, and 1.67 to 1.74 mW with the tree
  cells that clock it. Its 512 registers move every entry on every product and
  its multiplexers switch with them, though a product uses one pair and an entry
  changes once per instant.
- The staging file's 1,536 registers draw 1.78 mW although they take a word on
  24 cycles of a segment of at least 72 cycles.
- The multiply-accumulators draw 6.4 mW, logic slightly more than registers.
  Their registers change on eight cycles of nine.
- The clock tree (160 BUFx12f at the leaves and the root) draws 2.81 mW, two
  thirds of it switching in its wires, shared over 5,654 clock pins.
- The output FIFO and delivery, the boundary registers, the segment control and
  the input sequence draw 1.0 mW together. Leakage is 0.07% of the total.

The changes chosen from this table, with their expected savings, are in
``doc/plan.rst``, Lane power (release 2.0).
