# Four-state simulation of the top after reset, for the Makefile at the root.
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
