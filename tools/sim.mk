# Calls of the simulator for the Makefile at the root: the four-state check of the top,
# the gate-level shift of the scan chains and the testbench runs of the gating check.
# poppy 2026-12-14

XCHECK_RTL = $(abspath rtl/convolver_pkg.sv) $(abspath $(filter-out rtl/convolver_pkg.sv,$(sort $(wildcard rtl/*.sv))))
XCHECK_MODELS = $(abspath models/fakeram_256x64.v models/asap7_cells.v)

# The run ends in XCHECK PASS or XCHECK FAIL; an assertion or an error exits 1.
define four_state_check
	@rm -rf build/xcheck
	@mkdir -p build/xcheck
	cd build/xcheck && poppy sim $(XCHECK_RTL) $(XCHECK_MODELS) $(abspath tests/xcheck/xcheck_tb.sv) \
	  --top xcheck_tb --seed 1 --threads 4 > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
	@grep -q "^XCHECK PASS" build/xcheck/sim.log || { tail -20 build/xcheck/sim.log; exit 1; }
	@grep "^XCHECK" build/xcheck/sim.log
endef

# The same run on a copy of the RTL with a planted fault, which must fail.
XCHECK_BAD_RTL = $(patsubst rtl/%,build/xcheck_bad/rtl/%,$(filter-out rtl/convolver_pkg.sv,$(sort $(wildcard rtl/*.sv))))

define four_state_check_bad
	@rm -rf build/xcheck_bad
	@mkdir -p build/xcheck_bad/rtl
	@cp rtl/*.sv build/xcheck_bad/rtl/
	@sed -i -f tests/cases/xcheck_bad/fault.sed build/xcheck_bad/rtl/top_status.sv
	@if cmp -s rtl/top_status.sv build/xcheck_bad/rtl/top_status.sv; then echo "the planted fault matched nothing"; exit 1; fi
	@cd build/xcheck_bad && poppy sim $(abspath build/xcheck_bad/rtl/convolver_pkg.sv) $(abspath $(XCHECK_BAD_RTL)) $(XCHECK_MODELS) \
	  $(abspath tests/xcheck/xcheck_tb.sv) --top xcheck_tb --seed 1 --threads 4 > sim.log 2>&1; \
	  if grep -q "^XCHECK FAIL" sim.log; then grep "^XCHECK" sim.log; else tail -5 sim.log; echo "the four-state check missed the planted fault"; exit 1; fi
endef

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
