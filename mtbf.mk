# SYNCHRONIZER FAILURE RATE
.PHONY: mtbf mtbf-cells mtbf-paths-lane mtbf-paths-convolver test-mtbf-bad test-mtbf-paths-bad

MTBF_DIR ?= build/mtbf
MTBF_CELL_DIR := build/mtbf
MTBF_JOBS := $(FLOW_THREADS)
MTBF_THREADS := 4

# First-stage cells of the synchronizers in the layouts, each with the event that is
# swept, and the output load (fF) and the moving pin's slew (ps) at which it is
# characterized. Loads and data slews lie above the worst that the path reports show;
# the 3.2 top raised them for DFFHQNx2 (5.26 fF) and DFFHQNx1 (78 ps), and its repair
# gave three first stages the LVT DFFHQNx2.
# The reset release is swept at 40 ps, because a release as slow as the core reset's
# 159 ps levels the flop's delay off, and the fast edge gives the longer tail.
MTBF_CELLS := DFFHQNx1_ASAP7_75t_R:data:2:90 DFFHQNx2_ASAP7_75t_R:data:7:70 DFFHQNx2_ASAP7_75t_L:data:7:70 \
  DFFHQNx3_ASAP7_75t_L:data:10:70 DFFASRHQNx1_ASAP7_75t_R:RESETN:3:40 DFFASRHQNx1_ASAP7_75t_R:SETN:3:70

# The routed levels. A study of another build names its folders here.
MTBF_INPUT_lane ?= build/lane
MTBF_INPUT_convolver ?= build/convolver
MTBF_STAGE_lane := $(LANE_FINAL)
MTBF_STAGE_convolver := $(CONVOLVER_FINAL)
MTBF_LANE_VIEWS ?= $(LANE_VIEW_DIR)

# CHARACTERIZATION
# The stamp holds the script's sum, the cell list and the simulator's version, so the
# sweeps, which take most of an hour, are redone only when one of these changes.
$(MTBF_CELL_DIR)/cells.inputs: FORCE flow/mtbf/characterize.py
	@mkdir -p $(@D)
	@{ sha256sum flow/mtbf/characterize.py; echo "$(MTBF_CELLS)"; ngspice -v | grep ngspice; } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "new inputs for $@"; fi

$(MTBF_CELL_DIR)/cells.json: $(MTBF_CELL_DIR)/cells.inputs
	python3 flow/mtbf/characterize.py --out $(MTBF_CELL_DIR) --jobs $(MTBF_JOBS) $(MTBF_CELLS) \
	  > $(MTBF_CELL_DIR)/characterize.log 2>&1 || { tail -20 $(MTBF_CELL_DIR)/characterize.log; exit 1; }
	@cat $(MTBF_CELL_DIR)/cells.txt

mtbf-cells: $(MTBF_CELL_DIR)/cells.json

# RESOLUTION TIMES
# The top reads the partitions by the routed lane's views, not by the placed
# abstract that its settings name for the layout stages.
MTBF_SETTINGS = flow/$(1)/settings.tcl $(FLOW_COMMON) $(wildcard constraints/*.sdc)

# $(1) level, $(2) further inputs
define mtbf_path_rules
$(MTBF_DIR)/paths_$(1).txt: flow/mtbf/paths.tcl $(MTBF_SETTINGS) $(MTBF_INPUT_$(1))/$(MTBF_STAGE_$(1)).v \
  $(MTBF_INPUT_$(1))/$(MTBF_STAGE_$(1)).spef $(2)
	@mkdir -p $(MTBF_DIR)
	MTBF_INPUT=$(MTBF_INPUT_$(1)) MTBF_STAGE=$(MTBF_STAGE_$(1)) MTBF_REPORT=$$@ FLOW_LANE_VIEWS=$(MTBF_LANE_VIEWS) FLOW_THREADS=$(MTBF_THREADS) \
	  $$(call layout_run,$(1),flow/mtbf/paths.tcl,func,$(MTBF_DIR)/paths_$(1).log,SS) || \
	  { tail -5 $(MTBF_DIR)/paths_$(1).log; exit 1; }
	@grep -h "^mtbf paths:" $(MTBF_DIR)/paths_$(1).log

mtbf-paths-$(1): $(MTBF_DIR)/paths_$(1).txt
endef
$(eval $(call mtbf_path_rules,lane,))
$(eval $(call mtbf_path_rules,convolver,$(MTBF_LANE_VIEWS)/lane_ss.lib $(MTBF_LANE_VIEWS)/lane.lef))

# TABLE
# Run each time, so that a failing table is kept to be read.
mtbf_table = python3 flow/mtbf/table.py --cells $(1) --lane $(2) --convolver $(3)

mtbf: $(MTBF_CELL_DIR)/cells.json $(MTBF_DIR)/paths_lane.txt $(MTBF_DIR)/paths_convolver.txt
	$(call mtbf_table,$<,$(MTBF_DIR)/paths_lane.txt,$(MTBF_DIR)/paths_convolver.txt) --out $(MTBF_DIR)/mtbf.txt

# Each bad case is read with the characterization and path reports kept beside it,
# and the table must fail it for the reason listed. The unchanged files fail at 3.0
# too, so the reason must be one that they do not give.
MTBF_BAD := tests/cases/mtbf_bad
test-mtbf-bad:
	@mkdir -p build/mtbf_bad
	@$(call mtbf_table,$(MTBF_BAD)/cells.json,$(MTBF_BAD)/paths_lane.txt,$(MTBF_BAD)/paths_convolver.txt) \
	  > build/mtbf_bad/unchanged.log || true
	@grep -q "^MTBF " build/mtbf_bad/unchanged.log || { echo "the table gave no verdict on the unchanged files"; exit 1; }
	@grep -v "^#" $(MTBF_BAD)/cases.txt | while read -r name cells lane convolver reason; do \
	  log=build/mtbf_bad/$$name.log; \
	  if $(call mtbf_table,$(MTBF_BAD)/$$cells,$(MTBF_BAD)/$$lane,$(MTBF_BAD)/$$convolver) > $$log; then \
	    echo "the table passed $$name"; exit 1; fi; \
	  grep "FAIL" $$log | grep -qF "$$reason" || { echo "the table failed $$name for another reason"; tail -3 $$log; exit 1; }; \
	  if grep -qF "$$reason" build/mtbf_bad/unchanged.log; then echo "the unchanged files give the reason of $$name"; exit 1; fi; \
	  echo "$$name: $$(grep "FAIL" $$log | grep -F "$$reason" | head -1 | cut -c1-150)"; \
	done
	@echo "the table fails each bad input for its own reason"

# The path session must stop on a routed lane whose SPEF lacks the parasitics of a
# first stage's output, and on one without a SPEF. The script makes the first from
# the lane's own SPEF in build/.
MTBF_GAP_INSTANCE := output_side.fifo.write_gray_sync.stage_q[0][0]$$_DFF_P_
test-mtbf-paths-bad: $(MTBF_INPUT_lane)/11_route.v $(MTBF_INPUT_lane)/11_route.spef
	@rm -rf build/mtbf_paths_bad
	@sh $(MTBF_BAD)/spef_gap.sh $(MTBF_INPUT_lane) '$(MTBF_GAP_INSTANCE)' build/mtbf_paths_bad/spef_gap
	@mkdir -p build/mtbf_paths_bad/no_spef
	@ln -s "$$(realpath $(MTBF_INPUT_lane)/11_route.v)" build/mtbf_paths_bad/no_spef/11_route.v
	@for case in spef_gap:"has no parasitics" no_spef:"missing .*11_route.spef"; do \
	  name=$${case%%:*}; reason=$${case#*:}; folder=build/mtbf_paths_bad/$$name; \
	  if MTBF_INPUT=$$folder MTBF_STAGE=11_route MTBF_REPORT=$$folder/paths.txt FLOW_THREADS=$(MTBF_THREADS) \
	    $(call layout_run,lane,flow/mtbf/paths.tcl,func,$$folder/paths.log,SS); then \
	    echo "the path session passed $$name"; exit 1; fi; \
	  grep -q "mtbf paths: .*$$reason" $$folder/paths.log || \
	    { echo "the path session stopped on $$name for another reason"; tail -3 $$folder/paths.log; exit 1; }; \
	  echo "$$name: $$(grep -o "mtbf paths: .*" $$folder/paths.log | head -1)"; \
	done
	@echo "the path session stops on each bad level for its own reason"
