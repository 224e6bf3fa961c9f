Clock gating on the routed netlists
===================================

We ran the disabled case of the top testbench (``+test=disabled``, core period
0.9042 ns) on the routed top netlist with the routed lane netlist in all eight
partitions, to show the exit criterion where the partition pins exist. Lanes 2
and 5 run, and the other six are disabled from power-up. The netlists are the
route stage outputs in ``build/`` (SHA-256 ``8735e55a`` for the top,
``584038d5`` for the lane). The top has 25,804 instances, 20 of them SRAMs and
8 the partitions, and each lane 26,088, about 234,500 cells in all.

The probe of ``tests/gating`` is bound into module ``lane``. The lane netlist
keeps that module name and the port names, so the probe sits on each
partition's ``core_clk`` pin as in the RTL run. The testbench ties ``scan_en``
and ``scan_in`` to 0, as the functional mode does, and neither netlist has any
other test input. The testbench is the committed one (SHA-256 ``e324bd55``).

Both runs are in the simulator, zero-delay, in four states from X, on 4
threads. ``make gating`` runs the RTL and ``make gating-netlist`` the netlists.
The simulator and its options are given in ``tools/README.rst``.

Cell models
-----------

- 205 kit cells, written from the SS Liberty by ``tests/scan/gen_cells.py``.
- The SRAM from ``models/fakeram_256x64.v``, and the RVT clock gate and the
  asynchronous-reset flop from ``models/asap7_cells.v``.
- The LVT clock gate of the eight lane gates (``ICGx4_ASAP7_75t_L``) from
  ``tests/gating/icg_cells.v``, since the generator models flip-flops only.

In zero delay, a flop behind a clock gate must still take the data from before
its edge. The models update state with nonblocking assignments, and the
buffers, the gate's latch and its AND all settle in the active region. Every
edge therefore reaches every flop and latch before any of them updates. The
order check (``tests/gating/gate_order_tb.sv``) runs first and shows this on
the generated models. It places both gate cells three buffers below the source
flops, with their own flops three buffers further down, and opens and closes
each gate twice::

    ORDER PASS: 44 gated captures took the data from before their edge

Results
-------

From ``make gating-netlist`` at 4614cd3 with this change in the working tree::

    lane 2: 514 outputs delivered, 514 compared equal
    lane 5: 514 outputs delivered, 514 compared equal
    disabled: 0 errors
    BENCH PASS
    GATING lane 0 core_clk edges 0 first at -1.000 ns, level 0 (convolver_tb.dut.lanes[0].partition.probe)
    GATING lane 2 core_clk edges 9768 first at 316.922 ns, level 0 (convolver_tb.dut.lanes[2].partition.probe)
    GATING lane 5 core_clk edges 9768 first at 316.922 ns, level 0 (convolver_tb.dut.lanes[5].partition.probe)
    GATING PASS

Lanes 1, 3, 4, 6 and 7 report like lane 0. The probe counts every change of
level, X included, so their pins held a known 0 from time zero.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL (``make gating``)
     - routed netlists (``make gating-netlist``)
   * - edges at each disabled lane's pin
     - 0
     - 0
   * - edges at the pins of lanes 2 and 5
     - 9,768
     - 9,768
   * - outputs compared equal, lanes 2 and 5
     - 514 each
     - 514 each
   * - wall time of the simulation
     - 1.7 s, with the build
     - 16.0 s
   * - peak memory
     - not measured
     - 1.32 GB (1,316,296 KiB)

The netlist figures are from ``build/gating/netlist/top/usage.txt``, on 4
threads of a shared machine. Writing the cell models takes a further 10 s, and
the whole target took 29 s. Two earlier runs of the same target, at c7d9ae8
and 05e316f on working copies of the testbench, gave the same lines in 21 to
50 s. The lane's RTL was never
needed in the partitions, because the full netlist fits easily.

Bad inputs
----------

``make test-gating-netlist-bad`` judges the same log with lane 5 called
disabled and fails as it must::

    ERROR lane 5 is disabled but its core_clk pin toggled 9768 times

It then runs the order check with ``tests/cases/gating_bad/late_gate.v``, an
LVT gate whose output is written by a nonblocking assignment. Its flops take the
new data on every gated edge, while the RVT gate beside it still passes::

    ERROR 12.600 ns gate 0: captured c, the source held b before the edge and c after it
    ORDER FAIL: 22 errors, 22 good captures

What was not run
----------------

- No timing. No SDF was read, so hold margins and glitches at the gates are
  left to static timing and sign-off.
- No start from random state. The run starts from X, and the flops behind a
  disabled lane's gate are never clocked out of it.
- The other testbench runs (``enables``, ``resets`` and the rest) are not part
  of this run. They run on the same netlists with the partition pin check
  (run record *Partition clock pin check*).
- No netlist with a real gating fault, such as a lane gate's enable tied high,
  was simulated. The bad inputs are a wrong lane list and a late gate model.
- The kit's standard-cell Liberty, from which the cell models are written, is
  not in the run's input stamp, as it is in no layout stage's stamp either.
