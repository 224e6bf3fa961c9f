include tools/sim.mk

.PHONY: check test-model cases xcheck test-xcheck-bad gating test-gating-bad bench-lane bench-convolver early-lane early-convolver \
  clear-faults test-clear-faults-bad test-status-trace-bad \
  scan scan-lane scan-convolver test-scan-bad slvt test-slvt-bad flat-timing test-flat-timing-bad signoff

# MODEL
test-model:
	python3 -m pytest -q tests

# TEST CASES
# The committed case files come from this generator and the model.
cases:
	python3 tests/gen_cases.py

# RELEASE INPUTS
# The RTL of the release, and the lane's final netlist and SPEF
RTL_PACKAGE := $(RTL_DIR)/convolver_pkg.sv
LANE_NETLIST := build/lane/$(LANE_FINAL).v
LANE_SPEF := build/lane/$(LANE_FINAL).spef
CONVOLVER_NETLIST := build/convolver/$(CONVOLVER_FINAL).v

# FOUR-STATE CHECK
# The top from X through its resets, then no output may be unknown on any core edge.
XCHECK_DIR := build/xcheck$(RELEASE_SUFFIX)
XCHECK_RTL := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(RTL_SOURCES))
XCHECK_MODELS := models/fakeram_256x64.v models/asap7_cells.v

# $(1) run folder, $(2) sources, $(3) simulator options
define four_state_check
	@rm -rf $(1)
	@mkdir -p $(1)
	( $(call xcheck_simulate,$(1),$(2) tests/xcheck/xcheck_tb.sv,$(3)) ) || { tail -20 $(1)/sim.log; exit 1; }
	@grep -q "^XCHECK PASS" $(1)/sim.log || { tail -20 $(1)/sim.log; exit 1; }
	@grep "^XCHECK" $(1)/sim.log
endef

xcheck: $(RTL_READY)
	$(call four_state_check,$(XCHECK_DIR),$(XCHECK_RTL) $(XCHECK_MODELS))

# The same run on a copy of the RTL with a planted fault, which must fail
XCHECK_BAD := build/xcheck_bad$(RELEASE_SUFFIX)

test-xcheck-bad: $(RTL_READY)
	@rm -rf $(XCHECK_BAD)
	@mkdir -p $(XCHECK_BAD)/rtl
	@cp $(RTL_DIR)/*.sv $(XCHECK_BAD)/rtl/
	@sed -i -f tests/cases/xcheck_bad/fault.sed $(XCHECK_BAD)/rtl/top_status.sv
	@if cmp -s $(RTL_DIR)/top_status.sv $(XCHECK_BAD)/rtl/top_status.sv; then echo "the planted fault matched nothing"; exit 1; fi
	@( $(call xcheck_simulate,$(XCHECK_BAD),$(patsubst $(RTL_DIR)/%,$(XCHECK_BAD)/rtl/%,$(XCHECK_RTL)) $(XCHECK_MODELS) tests/xcheck/xcheck_tb.sv) ); \
	  if grep -q "^XCHECK FAIL" $(XCHECK_BAD)/sim.log; then grep "^XCHECK" $(XCHECK_BAD)/sim.log; \
	  else tail -5 $(XCHECK_BAD)/sim.log; echo "the four-state check missed the planted fault"; exit 1; fi

# CLOCK GATING
# Six lanes stay disabled from power-up and their partition clock pins must not
# toggle, while lanes 2 and 5 run and match the model. Told that lane 5 is disabled
# too, the check must fail, since it runs.
.PHONY: gating-netlist test-gating-netlist-bad
GATING_DIR := build/gating$(RELEASE_SUFFIX)
GATING_RUNNING := 2 5
GATING_BENCH := $(RTL_PACKAGE) tb/convolver_tb.sv tests/gating/gating_probe.sv
GATING_RTL := $(filter-out $(RTL_PACKAGE),$(RTL_SOURCES))
GATING_MODELS := models/fakeram_256x64.v models/asap7_cells.v
GATING_PLUSARGS := +test=disabled +period_ns=0.9042 +cases=$(abspath tests/cases)

# $(1) run folder, $(2) sources, $(3) a file for wall time and peak memory, if wanted
define gating_run
	@rm -rf $(1)
	@mkdir -p $(1)
	( $(call bench_simulate,$(1),$(2),convolver_tb,$(GATING_PLUSARGS),$(3)) ) || { tail -20 $(1)/sim.log; exit 1; }
endef

gating: $(RTL_READY)
	$(call gating_run,$(GATING_DIR)/rtl,$(GATING_BENCH) $(GATING_RTL) $(GATING_MODELS))
	python3 tests/gating/check_gating.py $(GATING_DIR)/rtl/sim.log $(GATING_RUNNING)

test-gating-bad: $(RTL_READY)
	$(call gating_run,$(GATING_DIR)/rtl_bad,$(GATING_BENCH) $(GATING_RTL) $(GATING_MODELS))
	@if python3 tests/gating/check_gating.py $(GATING_DIR)/rtl_bad/sim.log 2 > $(GATING_DIR)/rtl_bad/check.log; then \
	  echo "the gating check passed with a running lane called disabled"; exit 1; fi
	@grep "lane 5 is disabled but its core_clk pin toggled" $(GATING_DIR)/rtl_bad/check.log

# The same run on the routed top with the release's final lane netlist in every
# partition. Cell models come from Liberty, but for the clock gates and those in
# models/. A gated flop must take the data from before its edge, which the order
# check shows first.
GATING_NETLIST_RUN := $(GATING_DIR)/netlist
GATING_CELLS := $(GATING_MODELS) tests/gating/icg_cells.v
GATING_NETLIST_INPUTS := $(CONVOLVER_NETLIST) $(LANE_NETLIST) $(GATING_BENCH) $(GATING_CELLS) \
  tests/gating/gate_order_tb.sv tests/scan/gen_cells.py tests/scan/liberty.py tests/scan/netlist.py \
  $(sort $(wildcard tests/cases/disabled/*))

# $(1) run folder, $(2) model of the lane gates' cell
define gate_order
	@rm -rf $(1)
	@mkdir -p $(1)
	@( $(call bench_simulate,$(1),tests/gating/gate_order_tb.sv $(GATING_NETLIST_RUN)/cells.v models/asap7_cells.v $(2),gate_order_tb) ) || \
	  { tail -20 $(1)/sim.log; exit 1; }
	@grep "^ERROR\|^ORDER" $(1)/sim.log || { tail -20 $(1)/sim.log; echo "the order check gave no verdict"; exit 1; }
endef

$(GATING_DIR)/netlist.inputs: private TOOL_VERSIONS = $(SIM_VERSION)
$(GATING_DIR)/netlist.inputs: FORCE $(GATING_NETLIST_INPUTS)
	$(stamp)

$(GATING_NETLIST_RUN)/sim.done: $(GATING_DIR)/netlist.inputs
	@rm -rf $(GATING_NETLIST_RUN)
	@mkdir -p $(GATING_NETLIST_RUN)/in
	cp $(CONVOLVER_NETLIST) $(GATING_NETLIST_RUN)/in/convolver.v
	cp $(LANE_NETLIST) $(GATING_NETLIST_RUN)/in/lane.v
	python3 tests/scan/gen_cells.py $(scan_libs) $(addprefix --model ,$(GATING_CELLS)) \
	  --output $(GATING_NETLIST_RUN)/cells.v $(GATING_NETLIST_RUN)/in/*.v
	$(call gate_order,$(GATING_NETLIST_RUN)/order,tests/gating/icg_cells.v)
	@grep -q "^ORDER PASS" $(GATING_NETLIST_RUN)/order/sim.log || { echo "the cell models let a gated flop take new data"; exit 1; }
	$(call gating_run,$(GATING_NETLIST_RUN)/top,$(GATING_BENCH) $(GATING_NETLIST_RUN)/in/*.v $(GATING_NETLIST_RUN)/cells.v $(GATING_CELLS),usage.txt)
	@cat $(GATING_NETLIST_RUN)/top/usage.txt
	touch $@

gating-netlist: $(GATING_NETLIST_RUN)/sim.done
	python3 tests/gating/check_gating.py $(GATING_NETLIST_RUN)/top/sim.log $(GATING_RUNNING)

# The netlist run's log with lane 5 called disabled must fail, and so must the
# order check with a lane gate whose edge comes after its flops have updated.
test-gating-netlist-bad: $(GATING_NETLIST_RUN)/sim.done
	@if python3 tests/gating/check_gating.py $(GATING_NETLIST_RUN)/top/sim.log 2 > $(GATING_DIR)/netlist_bad.log; then \
	  echo "the gating check passed the netlist run with a running lane called disabled"; exit 1; fi
	@grep "lane 5 is disabled but its core_clk pin toggled" $(GATING_DIR)/netlist_bad.log
	$(call gate_order,$(GATING_DIR)/order_bad,tests/cases/gating_bad/late_gate.v)
	@grep -q "^ORDER FAIL" $(GATING_DIR)/order_bad/sim.log && grep -q "gate 0: captured" $(GATING_DIR)/order_bad/sim.log || \
	  { echo "the order check passed a lane gate whose edge comes late"; exit 1; }
	@echo "the gating check fails a running lane called disabled, and the order check a late lane gate"

# FOUR-STATE CHECK, NETLISTS
# The four-state check on the netlists and cell models of the gating run. The scan
# outputs are held at 0, as the RTL ties them, because in the netlist each carries
# the last flop of a chain, which takes no reset.
.PHONY: xcheck-netlist test-xcheck-netlist-bad
XCHECK_NETLIST := build/xcheck_netlist$(RELEASE_SUFFIX)
XCHECK_NETLIST_CELLS := $(GATING_NETLIST_RUN)/cells.v $(GATING_CELLS) tests/xcheck/scan_out_hold.sv

xcheck-netlist: $(GATING_NETLIST_RUN)/sim.done
	$(call four_state_check,$(XCHECK_NETLIST),$(RTL_PACKAGE) $(GATING_NETLIST_RUN)/in/*.v $(XCHECK_NETLIST_CELLS),$(SIM_NETLIST))

# The same run with the top's sticky sample error flop taking its own QN at D, so
# that it never takes its reset, must fail on that one output.
XCHECK_NETLIST_BAD := build/xcheck_netlist_bad$(RELEASE_SUFFIX)

test-xcheck-netlist-bad: $(GATING_NETLIST_RUN)/sim.done
	@rm -rf $(XCHECK_NETLIST_BAD)
	@mkdir -p $(XCHECK_NETLIST_BAD)/in
	@sed -f tests/cases/xcheck_bad/netlist_fault.sed $(GATING_NETLIST_RUN)/in/convolver.v > $(XCHECK_NETLIST_BAD)/in/convolver.v
	@if cmp -s $(GATING_NETLIST_RUN)/in/convolver.v $(XCHECK_NETLIST_BAD)/in/convolver.v; then echo "the planted fault matched nothing"; exit 1; fi
	@( $(call xcheck_simulate,$(XCHECK_NETLIST_BAD),$(RTL_PACKAGE) $(XCHECK_NETLIST_BAD)/in/convolver.v $(GATING_NETLIST_RUN)/in/lane.v \
	  $(XCHECK_NETLIST_CELLS) tests/xcheck/xcheck_tb.sv,$(SIM_NETLIST)) ); \
	  grep -q "^XCHECK FAIL" $(XCHECK_NETLIST_BAD)/sim.log || \
	  { tail -5 $(XCHECK_NETLIST_BAD)/sim.log; echo "the four-state check missed the planted fault"; exit 1; }
	@grep "^XCHECK" $(XCHECK_NETLIST_BAD)/sim.log
	@! grep -q "^unknown lane_data" $(XCHECK_NETLIST_BAD)/sim.log && \
	  [ "$$(grep -m 1 "^unknown control output" $(XCHECK_NETLIST_BAD)/sim.log | sed 's/.*: //' | tr -cd x | wc -c)" = 1 ] || \
	  { echo "the planted fault did not leave exactly one control output bit unknown"; grep -m 3 "^unknown" $(XCHECK_NETLIST_BAD)/sim.log; exit 1; }

# Every run of the testbench, with a check bound into each partition: no core_clk
# edge in the core reset, none on a lane disabled since that reset, and none 22 or
# more core_clk edges after the take that cleared the lane's enable. Runs go two at
# a time on four threads each. A sub-make runs them, and its targets have no
# prerequisites, so it never looks at a layout stage.
.PHONY: pin-check pin-check-netlist pin-check-netlist-x test-pin-check-bad test-pin-check-netlist-x-bad
PIN_DIR := build/pincheck$(RELEASE_SUFFIX)
PIN_BENCH := $(RTL_PACKAGE) tb/convolver_tb.sv tests/gating/clock_pin_check.sv
PIN_DESIGN := designs/convolver$(RELEASE_SUFFIX).json
PIN_RUNS := $(shell python3 tests/gating/check_pins.py --runs $(PIN_DESIGN))
PIN_JUDGE := python3 tests/gating/check_pins.py $(PIN_DESIGN)

# A sub-make given no target would build the default goal, so an empty run list stops here.
pin_runs_known = test -n "$(PIN_RUNS)" || { echo "no bench runs read from $(PIN_DESIGN)"; exit 1; }

# $(1) run folder, $(2) sources, $(3) run, $(4) simulator options. The run's plusargs
# come from the design's bench list. The simulator's status is kept for the judge.
define pin_run
	@rm -rf $(1)
	@mkdir -p $(1)
	plusargs="$$($(PIN_JUDGE) --plusargs $(3))" && \
	  ( $(call bench_simulate,$(1),$(2),convolver_tb,$(4) $$plusargs +period_ns=0.9042 +cases=$(abspath tests/cases),usage.txt) ); \
	  echo $$? > $(1)/status
endef

$(PIN_DIR)/rtl/%/sim.log:
	$(call pin_run,$(@D),$(PIN_BENCH) $(GATING_RTL) $(GATING_MODELS),$*)

pin-check: $(RTL_READY)
	@$(pin_runs_known)
	@rm -rf $(PIN_DIR)/rtl
	@$(MAKE) --no-print-directory -j 2 $(foreach run,$(PIN_RUNS),$(PIN_DIR)/rtl/$(run)/sim.log)
	$(PIN_JUDGE) $(PIN_DIR)/rtl

# The same runs on the routed top with the release's lane in every partition, on the
# netlists and cell models of the gating run, after its order check. They start
# with every register at 0, and pin-check-netlist-x runs them from X. From X the
# 1.0 lane fails the segments run on lane 7, first enabled after power-up: its
# never-clocked core holds X in the read pointer's copy, and the netlist's mux turns
# the X select into X where the RTL keeps the old value. The 1.1 lane must pass.
PIN_NETLIST := $(PIN_DIR)/netlist
PIN_NETLIST_X := $(PIN_DIR)/netlist_x
PIN_CASES := $(foreach run,$(PIN_RUNS),$(sort $(wildcard tests/cases/$(run)/*)))
PIN_NETLIST_SOURCES := $(PIN_BENCH) $(GATING_NETLIST_RUN)/in/*.v $(GATING_NETLIST_RUN)/cells.v $(GATING_CELLS)

$(PIN_DIR)/netlist.inputs: private TOOL_VERSIONS = $(SIM_VERSION)
$(PIN_DIR)/netlist.inputs: FORCE $(GATING_DIR)/netlist.inputs $(PIN_BENCH) $(PIN_DESIGN) $(PIN_CASES)
	$(stamp)

$(PIN_NETLIST)/%/sim.log:
	$(call pin_run,$(@D),$(PIN_NETLIST_SOURCES),$*,$(SIM_ZERO_START))

$(PIN_NETLIST_X)/%/sim.log:
	$(call pin_run,$(@D),$(PIN_NETLIST_SOURCES),$*,)

# $(1) run folder
define pin_netlist_runs
	@$(pin_runs_known)
	@rm -rf $(1)
	@$(MAKE) --no-print-directory -j 2 $(foreach run,$(PIN_RUNS),$(1)/$(run)/sim.log)
	touch $@
endef

$(PIN_NETLIST)/runs.done: $(PIN_DIR)/netlist.inputs $(GATING_NETLIST_RUN)/sim.done
	$(call pin_netlist_runs,$(PIN_NETLIST))

$(PIN_NETLIST_X)/runs.done: $(PIN_DIR)/netlist.inputs $(GATING_NETLIST_RUN)/sim.done
	$(call pin_netlist_runs,$(PIN_NETLIST_X))

pin-check-netlist: $(PIN_NETLIST)/runs.done
	$(PIN_JUDGE) $(PIN_NETLIST)

pin-check-netlist-x: $(PIN_NETLIST_X)/runs.done
	$(PIN_JUDGE) $(PIN_NETLIST_X)

# The bad input is the 1.0 lane in every partition, whatever the release. From X its
# segments run must fail in the bench alone, on lane 7's undelivered outputs.
PIN_X_BAD := build/pincheck/netlist_x_bad
PIN_X_BAD_MESSAGE := lane 7: 660 expected outputs were never delivered

test-pin-check-netlist-x-bad: build/convolver/11_route.v build/lane/11_route.v
	@rm -rf $(PIN_X_BAD)
	@mkdir -p $(PIN_X_BAD)/in
	cp build/convolver/11_route.v $(PIN_X_BAD)/in/convolver.v
	cp build/lane/11_route.v $(PIN_X_BAD)/in/lane.v
	python3 tests/scan/gen_cells.py $(scan_libs) $(addprefix --model ,$(GATING_CELLS)) \
	  --output $(PIN_X_BAD)/cells.v $(PIN_X_BAD)/in/*.v
	$(call pin_run,$(PIN_X_BAD)/segments,rtl/convolver_pkg.sv tb/convolver_tb.sv tests/gating/clock_pin_check.sv \
	  $(PIN_X_BAD)/in/*.v $(PIN_X_BAD)/cells.v $(GATING_CELLS),segments,)
	@if $(PIN_JUDGE) --run segments $(PIN_X_BAD) > $(PIN_X_BAD)/check.log 2>&1; then \
	  echo "the pin check passed the 1.0 lane from X"; exit 1; fi
	@cat $(PIN_X_BAD)/check.log
	@grep -q "^ERROR segments: log: ERROR .* $(PIN_X_BAD_MESSAGE)" $(PIN_X_BAD)/check.log || \
	  { echo "the 1.0 lane from X gave no \"$(PIN_X_BAD_MESSAGE)\""; exit 1; }
	@! grep "^ERROR" $(PIN_X_BAD)/check.log | grep -v "$(PIN_X_BAD_MESSAGE)\|bench verdict \['BENCH FAIL'\]" || \
	  { echo "the 1.0 lane from X failed for another reason as well"; exit 1; }
	@grep -q "^PIN CHECK PASS" $(PIN_X_BAD)/segments/sim.log || { echo "the 1.0 lane from X failed the pin check itself"; exit 1; }
	@echo "the pin check fails the 1.0 lane from X on lane 7's undelivered outputs"

# Copies of the RTL, each with one disabled lane's gate held open, must fail the
# enables run on that lane's pin alone, while the bench still passes: lane 7's
# enable stuck at 1 in its gate's next state, lane 0's gate register stuck open
# after the reset, and lane 3's gate cell enabled throughout, in the reset too.
PIN_BAD := $(PIN_DIR)/bad

# $(1) sed file in tests/cases/pin_check_bad, $(2) lane
define pin_check_bad
	@rm -rf $(PIN_BAD)/$(1)
	@mkdir -p $(PIN_BAD)/$(1)/rtl
	@cp $(RTL_DIR)/*.sv $(PIN_BAD)/$(1)/rtl/
	@sed -i -f tests/cases/pin_check_bad/$(1).sed $(PIN_BAD)/$(1)/rtl/top_lane_control.sv
	@if cmp -s $(RTL_DIR)/top_lane_control.sv $(PIN_BAD)/$(1)/rtl/top_lane_control.sv; then echo "$(1).sed matched nothing"; exit 1; fi
	$(call pin_run,$(PIN_BAD)/$(1)/enables,$(patsubst $(RTL_DIR)/%,$(PIN_BAD)/$(1)/rtl/%,$(PIN_BENCH) $(GATING_RTL)) $(GATING_MODELS),enables)
	@if $(PIN_JUDGE) --run enables $(PIN_BAD)/$(1) > $(PIN_BAD)/$(1)/check.log 2>&1; then \
	  echo "the pin check passed lane $(2)'s gate held open"; exit 1; fi
	@grep -q "^PIN CHECK FAIL: 1 of 1 runs" $(PIN_BAD)/$(1)/check.log || { cat $(PIN_BAD)/$(1)/check.log; exit 1; }
	@grep -q "^BENCH PASS" $(PIN_BAD)/$(1)/enables/sim.log && grep -q "^PIN CHECK FAIL" $(PIN_BAD)/$(1)/enables/sim.log || \
	  { echo "the run with $(1).sed did not end in BENCH PASS and PIN CHECK FAIL"; exit 1; }
	@! grep "^ERROR" $(PIN_BAD)/$(1)/enables/sim.log | \
	  grep -v "\(lane $(2)\|lanes\[$(2)\]\.partition\.clock_check\): \(core_clk rose\|further core_clk errors\)" || \
	  { echo "the run with $(1).sed failed for another reason as well"; exit 1; }
endef

# $(1) sed file, $(2) lane, $(3) a message that the run must give
pin_bad_message = grep -m 1 "^ERROR .*lane $(2): $(3)" $(PIN_BAD)/$(1)/enables/sim.log || \
  { echo "the run with $(1).sed gave no \"lane $(2): $(3)\""; exit 1; }

# The judge must pass the enables run of the plain RTL, and fail its log with the
# verdict taken out, cut short after the bench's verdict or with a lane line
# garbled, and the run with a nonzero exit status.
# $(1) sed file in tests/cases/pin_check_bad, $(2) the judge's message, $(3) exit status
define pin_judge_bad
	@rm -rf $(PIN_BAD)/$(1)
	@mkdir -p $(PIN_BAD)/$(1)/enables
	@sed -f tests/cases/pin_check_bad/$(1).sed $(PIN_BAD)/plain/enables/sim.log > $(PIN_BAD)/$(1)/enables/sim.log
	@echo $(3) > $(PIN_BAD)/$(1)/enables/status
	@if $(PIN_JUDGE) --run enables $(PIN_BAD)/$(1) > $(PIN_BAD)/$(1)/check.log 2>&1; then \
	  echo "the judge passed the enables log with $(1).sed and status $(3)"; exit 1; fi
	@grep "^ERROR enables: $(2)" $(PIN_BAD)/$(1)/check.log || { cat $(PIN_BAD)/$(1)/check.log; exit 1; }
endef

test-pin-check-bad: $(RTL_READY)
	$(call pin_run,$(PIN_BAD)/plain/enables,$(PIN_BENCH) $(GATING_RTL) $(GATING_MODELS),enables)
	$(PIN_JUDGE) --run enables $(PIN_BAD)/plain
	$(call pin_judge_bad,no_verdict,0 pin check verdicts,0)
	$(call pin_judge_bad,cut_short,0 pin check verdicts,0)
	$(call pin_judge_bad,garbled,unparsed line,0)
	$(call pin_judge_bad,garbled,the simulator exited with status 1,1)
	$(call pin_check_bad,enable_stuck,7)
	@$(call pin_bad_message,enable_stuck,7,core_clk rose on a lane disabled since the core reset)
	@$(call pin_bad_message,enable_stuck,7,core_clk rose 22 edges after the lane's enable fell)
	$(call pin_check_bad,gate_flop_stuck,0)
	@$(call pin_bad_message,gate_flop_stuck,0,core_clk rose on a lane disabled since the core reset)
	$(call pin_check_bad,gate_open,3)
	@$(call pin_bad_message,gate_open,3,core_clk rose during the core reset)
	@echo "the pin check fails all three open gates, and the judge every broken log"

# SCAN SHIFT
# Every chain of a stitched netlist shifts a walking one and random bits with scan_en
# held high: the release's final lane netlist alone, and the top's placed netlist with
# it in each partition. The chain lists give the lengths and a trace of the netlist the
# inversions. Cell models are written from Liberty, but for those in models/.
SCAN_DIR := build/scan$(RELEASE_SUFFIX)
SCAN_LANE_NETLIST := $(LANE_NETLIST)
SCAN_TOP_NETLIST := build/convolver/7_place.v
SCAN_MODELS := models/asap7_cells.v models/fakeram_256x64.v
scan_libs = $(addprefix --lib ,$(filter-out build/%,$(call query,lane,libs)))

# $(1) run folder, $(2) level, $(3) netlists, $(4) the partition's chain lists at the
# top. Netlists and lists are copied first, since a layout run may rewrite them. The
# run fails only where it can't finish, and scan_verdict judges it.
define scan_shift
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@$(foreach netlist,$(3),cp $(netlist) $(1)/in/$(notdir $(patsubst %/,%,$(dir $(netlist)))).v;)
	@cp build/$(2)/6_scan_stitch.chains $(1)/in/$(2).chains $(if $(4),&& cp $(4) $(1)/in/partition.chains)
	@python3 tests/scan/gen_cells.py $(scan_libs) $(addprefix --model ,$(SCAN_MODELS)) \
	  --output $(1)/cells.v $(1)/in/*.v
	@python3 tests/scan/trace_chains.py --top $(call query,$(2),design_top) $(scan_libs) --chains $(1)/in/$(2).chains \
	  $(if $(4),--partition $(call query,$(2),partition)=$(1)/in/partition.chains) \
	  $(addprefix --clock ,$(call query,$(2),clock_ports)) --scan-enable $(call query,$(2),scan_enable_port) \
	  --scan-in $(call query,$(2),scan_in_port) --scan-out $(call query,$(2),scan_out_port) \
	  --report $(1)/chains.rpt --include-dir $(1) $(1)/in/*.v > $(1)/trace.log 2>&1; \
	  status=$$?; tail -1 $(1)/trace.log; [ $$status = 0 ] || [ $$status = 3 ] || { cat $(1)/trace.log; exit 1; }
	@( $(call scan_simulate,$(1),tests/scan/scan_tb.sv $(1)/in/*.v $(1)/cells.v $(SCAN_MODELS)) ) || \
	  { tail -20 $(1)/sim.log; exit 1; }
	@grep "^chain\|^SCAN" $(1)/sim.log || { tail -20 $(1)/sim.log; echo "the shift run gave no verdict"; exit 1; }
endef

scan_verdict = ! grep -q FAULT $(1)/chains.rpt && grep -q "^SCAN PASS" $(1)/sim.log

scan-lane: $(SCAN_LANE_NETLIST)
	$(call scan_shift,$(SCAN_DIR)/lane,lane,$(SCAN_LANE_NETLIST))
	@$(call scan_verdict,$(SCAN_DIR)/lane) || { cat $(SCAN_DIR)/lane/chains.rpt; exit 1; }

scan-convolver: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)
	$(call scan_shift,$(SCAN_DIR)/convolver,convolver,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),build/lane/6_scan_stitch.chains)
	@$(call scan_verdict,$(SCAN_DIR)/convolver) || { cat $(SCAN_DIR)/convolver/chains.rpt; exit 1; }

# A copy of the lane with the scan inputs of flop 100 of chain 0 and flop 200 of
# chain 1 swapped must fail on these two chains and pass the other three.
test-scan-bad: $(SCAN_LANE_NETLIST)
	@rm -rf $(SCAN_DIR)/crossed
	@mkdir -p $(SCAN_DIR)/crossed
	python3 tests/scan/cross_chains.py --chains build/lane/6_scan_stitch.chains --swap 0:100 1:200 \
	  $(SCAN_LANE_NETLIST) $(SCAN_DIR)/crossed/lane.v
	$(call scan_shift,$(SCAN_DIR)/lane_bad,lane,$(SCAN_DIR)/crossed/lane.v)
	@if $(call scan_verdict,$(SCAN_DIR)/lane_bad); then echo "the scan check passed a netlist with two chains crossed"; exit 1; fi
	@[ "$$(sed -n 's/^chain \([0-9]*\):.*FAIL$$/\1/p' $(SCAN_DIR)/lane_bad/sim.log | tr '\n' ' ')" = "0 1 " ] || \
	  { echo "the scan check did not fail chains 0 and 1 alone"; exit 1; }
	@echo "the scan check fails the two crossed chains"

scan: scan-lane scan-convolver test-scan-bad

# SLVT SHARE
# The final netlist of each level, and the whole chip of eight lanes and the top,
# against the share of SLVT cells that synthesis is held to.
slvt_check = python3 flow/check_slvt.py --limit $(call query,convolver,slvt_share_max) \
  --flavor-tags "$(call query,convolver,kit_flavor_tag)" --skip "$(call query,convolver,physical_cells)"

slvt: $(LANE_NETLIST) $(CONVOLVER_NETLIST)
	$(slvt_check) lane=$(LANE_NETLIST) convolver=$(CONVOLVER_NETLIST)

# A lane of two SLVT cells in three, twice in a top of one RVT buffer, must fail
# both alone and in the chip.
test-slvt-bad:
	@mkdir -p build
	@if $(slvt_check) lane=tests/cases/slvt_bad/lane.v convolver=tests/cases/slvt_bad/convolver.v > build/slvt_bad.log; then \
	  cat build/slvt_bad.log; echo "the SLVT check passed netlists over the limit"; exit 1; fi
	@grep "^FAIL lane: SLVT 66.7%" build/slvt_bad.log && grep "^FAIL chip: SLVT 57.1%" build/slvt_bad.log

# SPARE CELLS
# The routed level's spare islands against the island mix, their ties and the reach
# of the level's settings. The report goes to build/LEVEL/spares.rpt.
.PHONY: spares-lane spares-convolver test-spares-bad
SPARES_BAD := tests/cases/spares_bad

# $(1) DEF, $(2) level, $(3) report, $(4) LEF files in place of the level's, $(5) mix and
# $(6) reach in place of the level's
spare_report = python3 flow/spare_report.py --def $(1) --lefs "$(or $(4),$(call query,$(2),lefs))" \
  --mix "$(or $(5),$(call query,$(2),spare_mix))" --tie-cell $(call query,$(2),spare_tie_cell) \
  --reach $(or $(6),$(call query,$(2),spare_reach)) --physical "$(call query,$(2),physical_cells)" --report $(3)
SPARES_BAD_MIX = $(shell cat $(SPARES_BAD)/mix.txt)
SPARES_BAD_REACH = 16.0

spares-lane: build/lane/11_route.def
	$(call spare_report,$<,lane,build/lane/spares.rpt)

spares-convolver: build/convolver/$(CONVOLVER_FINAL).def
	$(call spare_report,$<,convolver,build/convolver/spares.rpt)

# The small good layout must pass with the island mix of the cases' own and a reach of
# 16 um, so that the cases stand apart from the levels' settings. Each bad case must fail
# on exactly one check, with the message of expected.txt. A case that names a LEF
# is the good layout read with that LEF added.
test-spares-bad:
	@rm -rf build/spares_bad
	@mkdir -p build/spares_bad
	@$(call spare_report,$(SPARES_BAD)/good.def,lane,build/spares_bad/good.rpt,,$(SPARES_BAD_MIX),$(SPARES_BAD_REACH)) > build/spares_bad/good.log || \
	  { cat build/spares_bad/good.log; echo "the spare report failed the good layout"; exit 1; }
	@tail -1 build/spares_bad/good.log
	@[ -s $(SPARES_BAD)/expected.txt ] || { echo "no bad cases in $(SPARES_BAD)/expected.txt"; exit 1; }
	@while read -r case message; do \
	  [ -n "$$message" ] || { echo "unparsed line for $$case in $(SPARES_BAD)/expected.txt"; exit 1; }; \
	  log=build/spares_bad/$$case.log; def=$(SPARES_BAD)/$$case; lefs="$(call query,lane,lefs)"; \
	  if [ "$${case##*.}" = lef ]; then def=$(SPARES_BAD)/good.def; lefs="$$lefs $(SPARES_BAD)/$$case"; fi; \
	  if $(call spare_report,$$def,lane,build/spares_bad/$$case.rpt,$$lefs,$(SPARES_BAD_MIX),$(SPARES_BAD_REACH)) > $$log; then \
	    echo "the spare report passed $$case"; exit 1; fi; \
	  [ "$$(grep -c '^FAIL ' $$log)" = 1 ] && grep -qF "$$message" $$log || \
	    { cat $$log; echo "the spare report missed in $$case: $$message"; exit 1; }; \
	  grep '^FAIL ' $$log; \
	done < $(SPARES_BAD)/expected.txt
	@echo "the spare report passes the good layout and fails each of the $$(wc -l < $(SPARES_BAD)/expected.txt) bad cases on its own fault"

# FLAT TIMING
# The routed top with the release's final lane in all eight partitions, the top's
# SPEF and the lane's on each partition, timed with the top's constraints in each
# mode at SS and FF, one session each. Reports are in $(FLAT_DIR)/MODE_CORNER.rpt.
FLAT_DIR := build/flat$(RELEASE_SUFFIX)
FLAT_RUNS := func_SS shift_SS func_FF shift_FF
FLAT_PARTITIONS := $(foreach k,0 1 2 3 4 5 6 7,lanes[$(k)].partition)
FLAT_NETLISTS := $(LANE_NETLIST) $(CONVOLVER_NETLIST)
FLAT_INPUTS := flow/flat_timing.tcl $(FLOW_COMMON) flow/convolver/settings.tcl $(wildcard constraints/*.sdc) \
  $(FLAT_NETLISTS) build/convolver/$(CONVOLVER_FINAL).spef $(LANE_SPEF)

# $(1) mode, $(2) corner, $(3) output folder, $(4) partitions given the lane's SPEF,
# $(5) constraints in place of the mode's own
flat_timing = FLAT_DIR=$(3) FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_TOP_PARASITICS=build/convolver/$(CONVOLVER_FINAL).spef \
  FLAT_PARTITION_PARASITICS="$(foreach instance,$(4),$(instance)=$(LANE_SPEF))" $(if $(5),FLAT_SDC=$(5)) \
  $(call layout_run,convolver,flow/flat_timing.tcl,$(1),$(3)/$(1)_$(2).log,$(2))

# $(1) mode, $(2) corner
define flat_rules
$(FLAT_DIR)/$(1)_$(2).inputs: FORCE $(FLAT_INPUTS)
	$$(stamp)

$(FLAT_DIR)/$(1)_$(2).pass: $(FLAT_DIR)/$(1)_$(2).inputs
	$$(call flat_timing,$(1),$(2),$(FLAT_DIR),$(FLAT_PARTITIONS)) || \
	  { grep "^flat_timing" $(FLAT_DIR)/$(1)_$(2).log; tail -3 $(FLAT_DIR)/$(1)_$(2).log; exit 1; }
	grep "^flat_timing" $(FLAT_DIR)/$(1)_$(2).log
	touch $$@
endef
$(foreach run,$(FLAT_RUNS),$(eval $(call flat_rules,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))))

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).pass)
	@grep -h "^flat_timing.*\(worst\|flops\|partition\|spread\|PASS\)" $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).log)

# Both bad cases are timed in func at SS and must fail: one with lane 5's SPEF left
# out, on its unannotated nets, and one whose SDC cuts the core period to 700 ps, on
# setup slack.
FLAT_BAD := $(FLAT_DIR)/bad
test-flat-timing-bad: $(FLAT_INPUTS)
	@rm -rf $(FLAT_BAD)
	@mkdir -p $(FLAT_BAD)/spef $(FLAT_BAD)/period
	@sed 's/^set core_period .*/set core_period 700/' constraints/convolver_func.sdc > $(FLAT_BAD)/period/convolver_func.sdc
	@if $(call flat_timing,func,SS,$(FLAT_BAD)/spef,$(filter-out lanes[5].partition,$(FLAT_PARTITIONS))); then \
	  echo "flat timing passed with lane 5's SPEF left out"; exit 1; fi
	@grep "FAIL .* loaded nets without parasitics" $(FLAT_BAD)/spef/func_SS.log || \
	  { echo "flat timing without lane 5's SPEF stopped for another reason"; tail -5 $(FLAT_BAD)/spef/func_SS.log; exit 1; }
	@if $(call flat_timing,func,SS,$(FLAT_BAD)/period,$(FLAT_PARTITIONS),$(FLAT_BAD)/period/convolver_func.sdc); then \
	  echo "flat timing passed a core period of 700 ps"; exit 1; fi
	@grep "FAIL setup slack" $(FLAT_BAD)/period/func_SS.log || \
	  { echo "flat timing at 700 ps stopped for another reason"; tail -5 $(FLAT_BAD)/period/func_SS.log; exit 1; }
	@echo "flat timing fails a missing partition SPEF and a cut core period"

# SLACK BY CLASS
# The study's tables of sign-off's timing by kind of path. The script must refuse
# a folder without tables and a slack line that it cannot read.
.PHONY: test-slack-classes-bad
test-slack-classes-bad:
	@if python3 flow/slack_classes.py tests/cases > /dev/null 2>&1; then echo "slack classes passed a folder without tables"; exit 1; fi
	@if python3 flow/slack_classes.py tests/cases/slack_classes_bad > /dev/null 2>&1; then \
	  echo "slack classes passed a broken slack line"; exit 1; fi
	@echo "slack classes fail a folder without tables and a broken slack line"

# PINS
# The top's partition slots and wiring expect the lane's outline and pins where
# the lane's pin table has them, in order and shape, and the chip expects the top's
# where release 3.1 put them. A copy of either abstract with one pin moved by a
# track must fail.
.PHONY: lane-pins convolver-pins test-lane-pins-bad test-convolver-pins-bad
LANE_PIN_TABLE := flow/lane/pins.txt
CONVOLVER_PIN_TABLE := flow/convolver/pins.txt

# $(1) LEF, $(2) folder for the lists, $(3) pin table; one shell command
pins_check = mkdir -p $(2) && grep -v '^\#' $(3) > $(2)/base.pins && \
  python3 flow/lane_pin_table.py $(1) > $(2)/level.pins && diff $(2)/base.pins $(2)/level.pins > $(2)/pins.diff

lane-pins: $(LANE_VIEW_DIR)/lane.lef
	@$(call pins_check,$<,build/lane_pins,$(LANE_PIN_TABLE)) || { head -20 build/lane_pins/pins.diff; echo "the lane's outline or pins differ from the pin table"; exit 1; }
	@echo "the lane's outline and $$(grep -c '^pin ' build/lane_pins/level.pins) pins are those of the pin table"

convolver-pins: $(CONVOLVER_VIEW_DIR)/convolver.lef
	@$(call pins_check,$<,build/convolver_pins,$(CONVOLVER_PIN_TABLE)) || { head -20 build/convolver_pins/pins.diff; \
	  echo "the top's outline or pins differ from those of release 3.1"; exit 1; }
	@echo "the top's outline and $$(grep -c '^pin ' build/convolver_pins/level.pins) pins are those of release 3.1"

# $(1) LEF, $(2) sed script, $(3) folder, $(4) pin table
define pins_bad
	@mkdir -p $(3)
	@sed -f $(2) $(1) > $(3)/moved.lef
	@if cmp -s $(1) $(3)/moved.lef; then echo "$(2) matched nothing"; exit 1; fi
	@if ( $(call pins_check,$(3)/moved.lef,$(3),$(4)) ); then echo "the pin check passed a moved pin"; exit 1; fi
endef

test-lane-pins-bad: $(LANE_VIEW_DIR)/lane.lef
	$(call pins_bad,$<,tests/cases/pins_bad/move_pin.sed,build/lane_pins_bad,$(LANE_PIN_TABLE))
	@echo "the pin check fails a lane with one pin moved"

test-convolver-pins-bad: $(CONVOLVER_VIEW_DIR)/convolver.lef
	$(call pins_bad,$<,tests/cases/pins_bad/move_top_pin.sed,build/convolver_pins_bad,$(CONVOLVER_PIN_TABLE))
	@echo "the pin check fails a top with one pin moved"

# SIGN-OFF, FUNCTION AND CONSTRAINTS
# Each run writes to its own folder, which the command empties first.
bench-lane: $(filter-out rtl/%,$(RTL_SOURCES))
	signoff run $(LANE_CONFIG) --only lock,design,bench,mutants,coverage -j 6 \
	  --out build/signoff/check-lane$(RELEASE_SUFFIX)-bench

bench-convolver: $(filter-out rtl/%,$(RTL_SOURCES))
	signoff run $(CONVOLVER_CONFIG) --only lock,design,bench,mutants,coverage -j 6 \
	  --out build/signoff/check-convolver$(RELEASE_SUFFIX)-bench

# CLEAR MASK WIRING
# A replay of the sticky bits' history in clear_mask under each wiring fault of
# the clear mask, with the whole sticky word compared through the run as the
# bench does. Every swap of two lane bits, and every mask bit that clears a lane
# bit besides its own, must change what the bench compares. The bad input is the
# same run with release 3.2's compares alone, the status checks and the final
# word, which see none of them.
CLEAR_FAULTS_DIR := build/clear_faults
CLEAR_FAULTS_BAD_MESSAGE := CLEAR FAULTS FAIL: 120 of 120 lane bit swaps and 320 of 320 lane bits cleared besides unseen

clear-faults:
	python3 tests/clear_faults.py

test-clear-faults-bad:
	@mkdir -p $(CLEAR_FAULTS_DIR)
	@if python3 tests/clear_faults.py --final-only > $(CLEAR_FAULTS_DIR)/bad.log 2>&1; then \
	  cat $(CLEAR_FAULTS_DIR)/bad.log; echo "the replay passed with the compares of release 3.2"; exit 1; fi
	@grep -qx "$(CLEAR_FAULTS_BAD_MESSAGE)" $(CLEAR_FAULTS_DIR)/bad.log || { cat $(CLEAR_FAULTS_DIR)/bad.log; exit 1; }
	@echo "the replay fails with the compares of release 3.2"

# STATUS TRACE
# The strobe run with one wrong entry in its status trace: the clear-status
# packet at row 369 leaves the strobe error out of its mask, so the fall of that
# bit after the clear must fail the run.
STATUS_BAD_DIR := build/status_trace_bad
STATUS_BAD_BENCH := $(RTL_PACKAGE) tb/convolver_tb.sv $(GATING_RTL) $(GATING_MODELS)
STATUS_BAD_MESSAGE := status: word bit 4 fell with no clear that names it

test-status-trace-bad: $(RTL_READY)
	@rm -rf $(STATUS_BAD_DIR)
	@mkdir -p $(STATUS_BAD_DIR)/cases/status $(STATUS_BAD_DIR)/run
	@ln -s $(abspath tests/cases/strobe) $(STATUS_BAD_DIR)/cases/strobe
	@cp tests/cases/status_trace_bad/strobe.hex $(STATUS_BAD_DIR)/cases/status/strobe.hex
	@if cmp -s tests/cases/status/strobe.hex $(STATUS_BAD_DIR)/cases/status/strobe.hex; then \
	  echo "the bad trace equals the strobe run's own"; exit 1; fi
	@( $(call bench_simulate,$(STATUS_BAD_DIR)/run,$(STATUS_BAD_BENCH),convolver_tb,+test=strobe +period_ns=0.9042 +cases=$(abspath $(STATUS_BAD_DIR)/cases)) ); \
	  grep -qx "BENCH FAIL" $(STATUS_BAD_DIR)/run/sim.log || { tail -20 $(STATUS_BAD_DIR)/run/sim.log; echo "the bench passed a wrong trace"; exit 1; }
	@grep "$(STATUS_BAD_MESSAGE)" $(STATUS_BAD_DIR)/run/sim.log || { tail -20 $(STATUS_BAD_DIR)/run/sim.log; exit 1; }
	@echo "the bench fails the strobe run with a wrong trace entry"

early-lane: build/lane/7_place.def
	signoff run $(LANE_CONFIG) --early build/lane/7_place.def --out build/signoff/check-lane-early

early-convolver: build/convolver/7_place.def
	signoff run $(CONVOLVER_CONFIG) --early build/convolver/7_place.def --out build/signoff/check-convolver-early

# ALL CHECKS
# Every check runs even when an earlier one fails; the summary line counts them.
check:
	python3 tests/run_checks.py

# The runner on a list of broken checks must fail each of them and exit 1, and run
# the others, one after the other where two would remake a common target. A list
# with an unparsed line must stop it before any check runs.
.PHONY: test-run-checks-bad
RUN_CHECKS_BAD := tests/cases/run_checks_bad
run_checks_bad = python3 tests/run_checks.py --makefile $(RUN_CHECKS_BAD)/checks.mk --log-dir build/checks_bad/logs \
  --threads 3 --timeout 5 --list $(RUN_CHECKS_BAD)/$(1) > build/checks_bad/$(1).log 2>&1

test-run-checks-bad:
	@rm -rf build/checks_bad
	@mkdir -p build/checks_bad
	@if $(call run_checks_bad,checks.txt); then cat build/checks_bad/checks.txt.log; echo "the runner passed broken checks"; exit 1; fi
	@sed -n 's/^\(PASS\|FAIL\) *\([^ ]*\) .*/\1 \2/p; /^[0-9]* passed, /p' build/checks_bad/checks.txt.log | LC_ALL=C sort | \
	  diff - $(RUN_CHECKS_BAD)/expected.txt || { cat build/checks_bad/checks.txt.log; exit 1; }
	@grep -qx "fails: line 20" build/checks_bad/checks.txt.log && ! grep -qx "fails: line 1" build/checks_bad/checks.txt.log || \
	  { echo "the runner did not show the last 15 lines of a failed log"; exit 1; }
	@grep "^shares-two waited for shares-one" build/checks_bad/logs/shared.txt || \
	  { echo "the runner did not hold back a check that remakes a running check's target"; exit 1; }
	@if $(call run_checks_bad,garbled.txt); then echo "the runner took a garbled list"; exit 1; fi
	@grep "unparsed line 3" build/checks_bad/garbled.txt.log
	@echo "the runner fails each broken check, and stops on a garbled list"

# SIGN-OFF
# Every level is built to GDS and its hand-off views, the lane first, then each
# level's whole sign-off run in turn, then our own scripts. Every step runs even
# after a failure, but for a level's run without its GDS, and the summary lists each
# step. A run that ends in SIGNOFF OPEN is not signed off and counts as failed.
SIGNOFF_LEVELS := lane convolver
SIGNOFF_SCRIPTS := equivalence scan xcheck gating gating-netlist test-gating-netlist-bad \
  xcheck-netlist test-xcheck-netlist-bad pin-check-netlist pin-check-netlist-x slvt \
  clock-reports lane-gate-report flat-timing handoff-check test-handoff-check-bad \
  lane-pins test-lane-pins-bad convolver-pins test-convolver-pins-bad formal-units formal-fifo spares-lane spares-convolver test-spares-bad \
  test-crossing-holds-bad clear-faults test-clear-faults-bad test-status-trace-bad mtbf test-mtbf-bad test-mtbf-paths-bad
SIGNOFF_LOGS := build/make-signoff$(RELEASE_SUFFIX)
SIGNOFF_FLAGS ?=                  # --release applies the release bars to both whole runs

# $(1) step, $(2) command
signoff_step = start=$$(date +%s); if ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
  printf '%s  %-20s %6d s\n' $$verdict $(1) $$(($$(date +%s) - start)) | tee -a $(SIGNOFF_LOGS)/summary.txt

# $(1) level, each run under the configuration of its release
SIGNOFF_CONFIGS := lane=$(LANE_CONFIG) convolver=$(CONVOLVER_CONFIG)
whole_signoff = grep -q "^PASS  gds-$(1) " $(SIGNOFF_LOGS)/summary.txt || { echo "$(1) has no GDS"; exit 1; }; \
  config=$$(for pair in $(SIGNOFF_CONFIGS); do case $$pair in $(1)=*) echo $${pair\#*=};; esac; done); \
  signoff run $$config -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$$(basename $$config .toml) | \
  awk '{ print; last = $$0 } END { exit last !~ /^SIGNOFF PASS/ }'

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@for level in $(SIGNOFF_LEVELS); do \
	  $(call signoff_step,gds-$$level,$(MAKE) gds-$$level$(RELEASE_SUFFIX)); \
	  $(call signoff_step,handoff-$$level,$(MAKE) handoff-$$level); \
	done
	@for level in $(SIGNOFF_LEVELS); do $(call signoff_step,signoff-$$level,$(call whole_signoff,$$level)); done
	@for script in $(SIGNOFF_SCRIPTS); do $(call signoff_step,$$script,$(MAKE) $$script); done
	@echo
	@for level in $(SIGNOFF_LEVELS); do tail -n 1 $(SIGNOFF_LOGS)/signoff-$$level.log; done
	@failed=$$(grep -c "^FAIL" $(SIGNOFF_LOGS)/summary.txt); steps=$$(wc -l < $(SIGNOFF_LOGS)/summary.txt); \
	  if [ $$failed != 0 ]; then echo "NOT SIGNED OFF: $$failed of $$steps steps failed, logs in $(SIGNOFF_LOGS)"; exit 1; fi; \
	  echo "SIGNED OFF: all $$steps steps passed"

# GDS GEOMETRY
# Two GDS files of one layout differ in their record dates, so they are compared
# cell by cell, shape by shape. GDS_FIRST and GDS_SECOND name them. The bad input
# is the lane's GDS with one shape of its top cell removed.
.PHONY: compare-gds test-compare-gds-bad
GDS_COMPARE = klayout -zz -rd first=$(1) -rd second=$(2) -r flow/gds_compare.py

compare-gds:
	@test -n "$(GDS_FIRST)" -a -n "$(GDS_SECOND)" || { echo "give GDS_FIRST and GDS_SECOND"; exit 1; }
	$(call GDS_COMPARE,$(GDS_FIRST),$(GDS_SECOND))

test-compare-gds-bad: $(LANE_GDS)
	@mkdir -p build/compare_gds_bad
	klayout -zz -rd in=$(LANE_GDS) -rd out=build/compare_gds_bad/lane.gds -r tests/cases/gds_bad/remove_shape.py
	@if $(call GDS_COMPARE,$(LANE_GDS),build/compare_gds_bad/lane.gds) > build/compare_gds_bad/compare.log 2>&1; then \
	  cat build/compare_gds_bad/compare.log; echo "the comparison passed a GDS with a shape removed"; exit 1; fi
	@grep -qx "GDS DIFFERENT" build/compare_gds_bad/compare.log || { cat build/compare_gds_bad/compare.log; exit 1; }
	@echo "the comparison fails a GDS with one shape removed"
