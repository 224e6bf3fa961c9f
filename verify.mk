include tools/sim.mk

.PHONY: check test-model cases xcheck test-xcheck-bad gating test-gating-bad bench-lane bench-convolver early-lane early-convolver

# MODEL
test-model:
	python3 -m pytest -q tests

# TEST CASES
# The committed case files come from this generator and the model.
cases:
	python3 tests/gen_cases.py

# FOUR-STATE CHECK
xcheck:
	$(four_state_check)

test-xcheck-bad:
	$(four_state_check_bad)

# CLOCK GATING
# Six lanes stay disabled from power-up and their partition clock pins must not
# toggle. Told that lane 5 is disabled too, the check must fail, since it runs.
gating:
	$(MAKE) -C tests/gating run

test-gating-bad:
	@if $(MAKE) -C tests/gating run RUNNING=2 > build/gating_bad.log 2>&1; then \
	  echo "the gating check passed with a running lane called disabled"; exit 1; fi
	@grep "lane 5 is disabled but its core_clk pin toggled" build/gating_bad.log

# SIGN-OFF, FUNCTION AND CONSTRAINTS
# Each run writes to its own folder, which the command empties first.
bench-lane:
	signoff run signoff/lane.toml --only lock,design,bench --out build/signoff/check-lane-bench

bench-convolver:
	signoff run signoff/convolver.toml --only lock,design,bench --out build/signoff/check-convolver-bench

early-lane: build/lane/7_place.def
	signoff run signoff/lane.toml --early build/lane/7_place.def --out build/signoff/check-lane-early

early-convolver: build/convolver/7_place.def
	signoff run signoff/convolver.toml --early build/convolver/7_place.def --out build/signoff/check-convolver-early

# ALL CHECKS
# Every check runs even when an earlier one fails; the summary line counts them.
check:
	python3 tests/run_checks.py
