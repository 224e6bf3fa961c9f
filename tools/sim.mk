# Calls of the simulator for the Makefile at the root: the four-state check of the top,
# the gate-level shift of the scan chains and the testbench runs of the gating check.
# poppy 2026-12-14

# FOUR-STATE CHECK
# $(1) run folder, $(2) sources, $(3) further options. It is one shell command, whose
# status is the simulator's. The run ends in XCHECK PASS or XCHECK FAIL, and an
# assertion or an error exits 1.
xcheck_simulate = cd $(1) && poppy sim $(abspath $(2)) --top xcheck_tb --seed 1 --threads 4 $(3) > sim.log 2>&1

# SCAN SHIFT
# $(1) run folder, which holds the testbench's generated includes, $(2) sources. It is
# one shell command, so that the caller can read the simulator's status.
scan_simulate = cd $(1) && poppy sim -I . $(abspath $(2)) --top scan_tb --seed 1 --threads 4 > sim.log 2>&1

# TESTBENCH RUNS
# A testbench on the RTL or on netlists, zero-delay, since the cell models carry no
# timing and specify blocks are off. $(1) run folder, $(2) sources, $(3) top, $(4)
# plusargs, $(5) a file for wall time and peak memory, if wanted. It is one shell
# command, whose status is the simulator's.
bench_simulate = cd $(1) && $(if $(5),/usr/bin/time -f "wall time %e s\npeak memory %M KiB" -o $(5)) \
  poppy sim $(abspath $(2)) --timescale 1ns/1ps --top $(3) --seed 1 --threads 4 -nospecify $(4) > sim.log 2>&1

# Goes into the input stamp of a gate-level run
SIM_VERSION = poppy --version

# Registers start at 0 instead of X, for netlist runs in which a gate-level mux with
# an X select gives X where the RTL's if takes the else branch.
SIM_ZERO_START = --x-initial 0

# Netlist runs outside the testbench runs take the same zero-delay options
SIM_NETLIST = --timescale 1ns/1ps -nospecify
