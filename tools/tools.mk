# Every call of the synthesis, layout and equivalence tools, for the Makefile at the root.
# gatesyn 0.19.0, laypnr 0.25.0, eqcheck 0.14.0. The simulator poppy is called from sim.mk.

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
export FLOW_HOME FLOW_THREADS

empty :=
space := $(empty) $(empty)
comma := ,

# Goes into every stage's input stamp, so that a new tool version redoes the stage
TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version

# SYNTHESIS
# $(1) level
define synthesize
	gatesyn --run-record build/$(1)/1_synth.run.json tools/synth.tcl flow/$(1)/settings.tcl build/$(1) \
	  > build/$(1)/1_synth.log 2>&1 || { tail -30 build/$(1)/1_synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" build/$(1)/1_synth.log
endef

# LAYOUT STAGE
# $(1) level, $(2) script, $(3) stage name, then the timing mode and the corner where
# the script takes them. The hooks hold the layout tool's own commands.
LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(1) level, $(2) script, $(3) timing mode, $(4) log, $(5) corner; the tool's exit status is kept
layout_run = FLOW_LEVEL=$(1) FLOW_MODE=$(3) FLOW_CORNER=$(5) FLOW_BUILD_DIR=build/$(1) FLOW_HOOKS=$(LAYOUT_HOOKS) \
  laypnr -exit $(2) > $(4) 2>&1

define layout_stage
	$(call layout_run,$(1),$(2),$(4),build/$(1)/$(3).log,$(5)) || { tail -30 build/$(1)/$(3).log; exit 1; }
	grep -h "^$(3):\|^scan \|^reserved \|^balance\|outline " build/$(1)/$(3).log || true
endef

# EQUIVALENCE
# $(1) level, $(2) netlist, $(3) run folder under build/$(1), and where the level's
# settings don't give them, $(4) the RTL folder, $(5) its files and $(6) the stages of
# its synthesis. The reference is the RTL without the scan outputs, the netlist a copy
# without them, and the scan enable is held at 0. eqcheck takes no path through a
# link and no input in its own folder, so it runs in the real folder with the inputs
# one below.
EQUIVALENCE_TOOLS := tools/tools.mk tools/strip_ports.py

define prove_equivalence
	@rm -rf build/$(1)/$(3)
	@mkdir -p build/$(1)/$(3)/in
	@gatesyn ref --top $(call query,$(1),design_top) --threads $(FLOW_THREADS) \
	  $(foreach lib,$(call query,$(1),libs),--lib $(lib)) \
	  --remove-port $(call query,$(1),scan_out_port) \
	  --findings build/$(1)/$(3)/in/ref.findings -o build/$(1)/$(3)/in/ref.v \
	  -y $(or $(4),$(call query,$(1),design_rtl_dir)) $(or $(5),$(call query,$(1),rtl)) > build/$(1)/$(3)/ref.log 2>&1 || { cat build/$(1)/$(3)/ref.log; exit 1; }
	@python3 tools/strip_ports.py --top $(call query,$(1),design_top) --port $(call query,$(1),scan_out_port) \
	  $(2) build/$(1)/$(3)/in/net.v
	@cp -r $(or $(6),build/$(1)/stages) build/$(1)/$(3)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(call query,$(1),design_top)'" \
	  "verilog_design2_top: '$(call query,$(1),design_top)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(call query,$(1),libs))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(call query,$(1),clock_ports))]" \
	  "control_rule: off" \
	  "constants: {$(call query,$(1),scan_enable_port): 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(FLOW_THREADS)" \
	  "budget_wall_s: 1200" \
	  "report_json: 'report.json'" \
	  > build/$(1)/$(3)/job.yaml
	@cd "$$(realpath build/$(1)/$(3))" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep "Verdict" eqcheck.log; exit $$status
endef

# The lane's last placed netlist, scan chains stitched, against the RTL
build/lane/equivalence.inputs: FORCE build/lane/7_place.v build/lane/1_synth.v $(wildcard rtl/*.sv) $(EQUIVALENCE_TOOLS)
	$(stamp)

build/lane/equivalence.pass: build/lane/equivalence.inputs
	$(call prove_equivalence,lane,build/lane/7_place.v,equivalence)
	touch $@

# The routed netlist, which is handed off
build/lane/equivalence_route.inputs: FORCE build/lane/11_route.v build/lane/1_synth.v $(wildcard rtl/*.sv) $(EQUIVALENCE_TOOLS)
	$(stamp)

build/lane/equivalence_route.pass: build/lane/equivalence_route.inputs
	$(call prove_equivalence,lane,build/lane/11_route.v,equivalence_route)
	touch $@

.PHONY: equivalence equivalence-place equivalence-route
equivalence-place: build/lane/equivalence.pass
equivalence-route: build/lane/equivalence_route.pass
equivalence: equivalence-place equivalence-route
