include release.mk
include tools/tools.mk

.DEFAULT_GOAL := all

.DELETE_ON_ERROR:
.PHONY: gds-lane$(RELEASE_SUFFIX) gds-convolver$(RELEASE_SUFFIX) all synth-lane floorplan-lane place-lane abstract-lane synth-convolver floorplan-convolver place-convolver \
  cts-lane global-route-lane fill-lane route-lane gds-lane views-lane final-lane \
  trees-convolver cts-convolver global-route-convolver fill-convolver route-convolver \
  clock-reports test-clock-reports gds-convolver picture-convolver picture-lane views-convolver \
  gate-lane gate-convolver equivalence check-floorplan check-floorplan-lane check-floorplan-convolver test-check-floorplan \
  test-gate-checks clean FORCE

all: place-lane place-convolver equivalence-place check-floorplan test-check-floorplan test-gate-checks

# INPUT STAMPS
# A stamp holds the sums of a stage's inputs and the tool versions, and is rewritten
# only when these change, so a stage is redone on new content, never on new dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(TOOL_VERSIONS); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "new inputs for $@"; fi
endef

# A setting of a level, read from its settings file
query = $(shell tclsh flow/query.tcl $(1) $(2))

FLOW_COMMON := flow/kit.tcl flow/design.tcl flow/common.tcl flow/query.tcl $(LAYOUT_HOOKS)

# STAGES
# $(1) level, $(2) stage, $(3) script, $(4) input from the stage before
define layout_rules
build/$(1)/$(2).inputs: FORCE $(3) $(4) $$(settings_$(1))
	$$(stamp)

build/$(1)/$(2).odb: build/$(1)/$(2).inputs
	$$(call layout_stage,$(1),$(3),$(2))

build/$(1)/$(2).def: build/$(1)/$(2).odb ;
endef

# $(1) level, $(2) mode
define gate_rules
build/$(1)/gate_$(2).inputs: FORCE flow/gate.tcl build/$(1)/6_spares.odb $$(settings_$(1))
	$$(stamp)

build/$(1)/gate_$(2).pass: build/$(1)/gate_$(2).inputs
	$$(call layout_stage,$(1),flow/gate.tcl,gate_$(2),$(2))
	touch $$@
endef

# $(1) level
define level_rules
settings_$(1) := flow/$(1)/settings.tcl $(FLOW_COMMON) $(wildcard constraints/*.sdc) $$(call query,$(1),macro_libs) $$(call query,$(1),macro_lefs)

build/$(1)/1_synth.inputs: FORCE tools/synth.tcl $(wildcard rtl/*.sv) $$(settings_$(1))
	$$(stamp)

build/$(1)/1_synth.v: build/$(1)/1_synth.inputs
	$$(call synthesize,$(1))

$(call layout_rules,$(1),2_floorplan,flow/$(1)/floorplan.tcl,build/$(1)/1_synth.v $(wildcard flow/$(1)/pins.txt))
$(call layout_rules,$(1),3_pdn,flow/$(1)/pdn.tcl,build/$(1)/2_floorplan.odb)
$(call layout_rules,$(1),4_scan_swap,flow/scan_swap.tcl,build/$(1)/3_pdn.odb)
$(call layout_rules,$(1),5_global_place,flow/global_place.tcl,build/$(1)/4_scan_swap.odb)
$(call layout_rules,$(1),6_scan_stitch,flow/scan_stitch.tcl,build/$(1)/5_global_place.odb)
$(call layout_rules,$(1),6_spares,flow/spares.tcl,build/$(1)/6_scan_stitch.odb)
$(call layout_rules,$(1),7_place,flow/detail_place.tcl,build/$(1)/6_spares.odb)

# GATE
# Constraints, macros and supplies are checked on the stitched database in each mode,
# and detailed placement waits for both. They are order-only prerequisites, so a new
# gate report alone redoes nothing.
$(call gate_rules,$(1),func)
$(call gate_rules,$(1),shift)
build/$(1)/7_place.inputs: | build/$(1)/gate_func.pass build/$(1)/gate_shift.pass

build/$(1)/7_place.v: build/$(1)/7_place.odb ;
endef

$(eval $(call level_rules,lane))
$(eval $(call level_rules,convolver))

# LANE BACK END
# Clock trees and repair, global route, fillers and detailed route, each from the
# database of the stage before, then the GDS and the hand-off views of the routed lane.
LANE_BACKEND := flow/backend.tcl
$(eval $(call layout_rules,lane,8_cts,flow/lane/cts.tcl,build/lane/7_place.odb $(LANE_BACKEND)))
$(eval $(call layout_rules,lane,9_global_route,flow/global_route.tcl,build/lane/8_cts.odb $(LANE_BACKEND)))
$(eval $(call layout_rules,lane,10_fill,flow/fill.tcl,build/lane/9_global_route.odb $(LANE_BACKEND)))
$(eval $(call layout_rules,lane,11_route,flow/detail_route.tcl,build/lane/10_fill.odb $(LANE_BACKEND)))

build/lane/11_route.v build/lane/11_route.spef: build/lane/11_route.odb ;

build/lane/gds.inputs: FORCE flow/gds.py build/lane/11_route.def $(settings_lane)
	$(stamp)

build/lane/lane.gds: build/lane/gds.inputs
	klayout -zz -rd def=build/lane/11_route.def -rd out=$@ -rd tech=$(call query,lane,kit_layout_tech) \
	  -rd lefs="$(call query,lane,lefs)" -rd cells="$(call query,lane,gds)" -r flow/gds.py \
	  > build/lane/12_gds.log 2>&1 || { tail -20 build/lane/12_gds.log; exit 1; }
	grep -h "^gds:" build/lane/12_gds.log

# One session a corner; the SS session also writes the LEF abstract
# $(1) level, $(2) corner, $(3) its tag, $(4) further inputs
define view_rules
build/$(1)/views_$(2).inputs: FORCE flow/$(1)/views.tcl build/$(1)/11_route.odb build/$(1)/11_route.spef $$(settings_$(1)) $(4)
	$$(stamp)

build/$(1)/views/$(1)_$(3).lib: build/$(1)/views_$(2).inputs
	$$(call layout_stage,$(1),flow/$(1)/views.tcl,views_$(2),,$(2))
endef
$(eval $(call view_rules,lane,SS,ss))
$(eval $(call view_rules,lane,TT,tt))
$(eval $(call view_rules,lane,FF,ff))
build/lane/views/lane.lef: build/lane/views/lane_ss.lib ;

LANE_VIEWS := build/lane/views/lane.lef build/lane/views/lane_ss.lib build/lane/views/lane_tt.lib build/lane/views/lane_ff.lib

# TOP BACK END
# The clock trunk and trees, repair on them in a session of its own, global route,
# fillers and detailed route. From the trees on, the partitions are timed by the
# routed lane's view of each corner.
CONVOLVER_BACKEND := flow/backend.tcl build/lane/views/lane_ss.lib build/lane/views/lane_ff.lib
$(eval $(call layout_rules,convolver,8_trees,flow/convolver/cts.tcl,build/convolver/7_place.odb $(CONVOLVER_BACKEND)))
$(eval $(call layout_rules,convolver,8_cts,flow/convolver/repair.tcl,build/convolver/8_trees.odb $(CONVOLVER_BACKEND)))
$(eval $(call layout_rules,convolver,9_global_route,flow/global_route.tcl,build/convolver/8_cts.odb $(CONVOLVER_BACKEND)))
$(eval $(call layout_rules,convolver,10_fill,flow/fill.tcl,build/convolver/9_global_route.odb $(CONVOLVER_BACKEND)))
$(eval $(call layout_rules,convolver,11_route,flow/detail_route.tcl,build/convolver/10_fill.odb $(CONVOLVER_BACKEND)))

build/convolver/11_route.v build/convolver/11_route.spef: build/convolver/11_route.odb ;

# Hand-off views of the routed top, one session a corner, with the release's lane
# views in the partitions.
# $(1) corner, $(2) its tag
define release_view_rules
build/convolver/views$(RELEASE_SUFFIX)_$(1).inputs: FORCE flow/convolver/views.tcl build/convolver/$(CONVOLVER_FINAL).odb \
  build/convolver/$(CONVOLVER_FINAL).spef $$(settings_convolver) flow/backend.tcl $(LANE_VIEW_DIR)/lane_$(2).lib
	$$(stamp)

$(CONVOLVER_VIEW_DIR)/convolver_$(2).lib: build/convolver/views$(RELEASE_SUFFIX)_$(1).inputs
	FLOW_LANE_VIEWS=$(LANE_VIEW_DIR) FLOW_VIEW_DIR=$(CONVOLVER_VIEW_DIR) \
	  $$(call layout_stage,convolver,flow/convolver/views.tcl,views$(RELEASE_SUFFIX)_$(1),,$(1))
endef
$(eval $(call release_view_rules,SS,ss))
$(eval $(call release_view_rules,TT,tt))
$(eval $(call release_view_rules,FF,ff))
$(CONVOLVER_VIEW_DIR)/convolver.lef: $(CONVOLVER_VIEW_DIR)/convolver_ss.lib ;
CONVOLVER_VIEWS := $(addprefix $(CONVOLVER_VIEW_DIR)/,convolver.lef convolver_ss.lib convolver_tt.lib convolver_ff.lib)

# The top's GDS: its layout with the release's lane GDS in every partition. The LEF
# paths are made absolute, because the DEF reader takes a relative one from the DEF's
# folder. The lane's abstract then went unread, and the mirrored south row was placed
# without the lane's height.
build/convolver/gds$(RELEASE_SUFFIX).inputs: FORCE flow/gds.py build/convolver/$(CONVOLVER_FINAL).def $(LANE_GDS) $(settings_convolver)
	$(stamp)

$(CONVOLVER_GDS): build/convolver/gds$(RELEASE_SUFFIX).inputs
	klayout -zz -rd def=build/convolver/$(CONVOLVER_FINAL).def -rd out=$@ -rd tech=$(call query,convolver,kit_layout_tech) \
	  -rd lefs="$(abspath $(call query,convolver,lefs))" -rd cells="$(call query,convolver,gds) $(LANE_GDS)" \
	  -rd blackboxes="$(call query,convolver,gds_blackboxes)" -r flow/gds.py \
	  > build/convolver/12_gds$(RELEASE_SUFFIX).log 2>&1 || { tail -20 build/convolver/12_gds$(RELEASE_SUFFIX).log; exit 1; }
	grep -h "^gds:" build/convolver/12_gds$(RELEASE_SUFFIX).log

# PICTURES
# The routed top with its partitions, SRAMs, clock trunk and gates, and the routed
# lane with the upper levels of its two clock trees. Trunk nets are those with the
# trunk's non-default rule, and the lane's those with the tree builder's.
# $(1) level, $(2) options, $(3) the stage where not the routed one
picture = mkdir -p build/picture && klayout -zz -rd def=build/$(1)/$(or $(3),11_route).def -rd out=$@ \
  -rd lefs="$(call query,$(1),lefs)" $(2) -r flow/picture.py > build/picture/$(1).log 2>&1 \
  || { tail -20 build/picture/$(1).log; exit 1; }; grep -h "^picture:" build/picture/$(1).log

CONVOLVER_PICTURE = -rd blocks=$(call query,convolver,partition) -rd memories=$(call query,convolver,kit_sram) \
  -rd gate_pin=GCLK -rd clock_rule=clock_trunk -rd clock_pins=$(call query,convolver,floor_pin_centre_west) -rd spares=spare_

doc/images/convolver.png: build/convolver/11_route.def flow/picture.py
	$(call picture,convolver,$(CONVOLVER_PICTURE))

doc/images/lane.png: build/lane/11_route.def flow/picture.py
	$(call picture,lane,-rd width=700 -rd gate_pin=GCLK -rd clock_rule=CTS_NDR_0 -rd clock_pins="$(call query,lane,clock_ports)" -rd spares=spare_)

# CLOCK REPORTS
# The trunk report gives the clock arrival at the partition pins, the SRAM clock pins
# and the top's flops, and the gate report the slack of the 13 gate enables. Both
# read the routed top unless REPORT_STAGE names another stage, and fail on a figure
# past its limit.
REPORT_STAGE ?= $(CONVOLVER_FINAL)
CLOCK_REPORTS := trunk_report gate_report

# $(1) report, $(2) stage, $(3) log, $(4) level, the top where not given
clock_report_script = $(if $(filter gate_report,$(1)),flow/gate_report.tcl,flow/convolver/$(1).tcl)
clock_report = FLOW_STAGE=$(2) $(call layout_run,$(or $(4),convolver),$(call clock_report_script,$(1)),,$(3),)

# A release's reports read its lane views. $(1) report
clock_report_file = build/convolver/$(1)_$(REPORT_STAGE)$(RELEASE_SUFFIX)

define clock_report_rules
$(call clock_report_file,$(1)).inputs: FORCE $(call clock_report_script,$(1)) build/convolver/$$(REPORT_STAGE).odb $$(settings_convolver) \
  $$(CONVOLVER_BACKEND) $(LANE_VIEW_DIR)/lane_ss.lib $(LANE_VIEW_DIR)/lane_ff.lib
	$$(stamp)

$(call clock_report_file,$(1)).rpt: $(call clock_report_file,$(1)).inputs
	FLOW_LANE_VIEWS=$(LANE_VIEW_DIR) FLOW_REPORT=$$@ $$(call clock_report,$(1),$$(REPORT_STAGE),$(call clock_report_file,$(1)).log) || \
	  { grep "^$(1):" $(call clock_report_file,$(1)).log; tail -3 $(call clock_report_file,$(1)).log; exit 1; }
	grep "^$(1):" $(call clock_report_file,$(1)).log
endef
$(foreach report,$(CLOCK_REPORTS),$(eval $(call clock_report_rules,$(report))))

clock-reports: $(foreach report,$(CLOCK_REPORTS),$(call clock_report_file,$(report)).rpt)

# The lane's clock gates: slack of each enable in both modes at SS and FF on the
# routed lane
build/lane/gate_report.inputs: FORCE flow/gate_report.tcl build/lane/11_route.odb build/lane/11_route.spef $(settings_lane)
	$(stamp)

build/lane/gate_report.rpt: build/lane/gate_report.inputs
	FLOW_REPORT=$@ $(call clock_report,gate_report,11_route,build/lane/gate_report.log,lane) || \
	  { grep "^gate_report:" build/lane/gate_report.log; tail -3 build/lane/gate_report.log; exit 1; }
	grep "^gate_report: every" build/lane/gate_report.log

.PHONY: lane-gate-report
lane-gate-report: build/lane/gate_report.rpt

# Both must fail on the placed top, which has no trunk yet.
test-clock-reports: build/convolver/7_place.odb
	@mkdir -p build/clock_reports_bad
	@for report in $(CLOCK_REPORTS); do \
	  log=build/clock_reports_bad/$$report.log; \
	  if $(call clock_report,$$report,7_place,$$log); then echo "the $$report passed the placed top"; exit 1; fi; \
	  grep -q "^Error: .*$$(echo $$report | tr _ ' ')" $$log || { echo "the $$report stopped for another reason"; tail -5 $$log; exit 1; }; \
	  echo "on the placed top, $$(grep '^Error: ' $$log | sed 's/^Error: [^,]*, [0-9]* //')"; \
	done

# LANE ABSTRACT
# LEF and SS Liberty of the placed lane, for the top
build/lane/abstract.inputs: FORCE flow/lane/abstract.tcl build/lane/7_place.odb $(settings_lane)
	$(stamp)

build/lane/lane.lef: build/lane/abstract.inputs
	$(call layout_stage,lane,flow/lane/abstract.tcl,8_abstract)

build/lane/lane_ss.lib: build/lane/lane.lef ;

# TARGETS
synth-lane: build/lane/1_synth.v
floorplan-lane: build/lane/3_pdn.odb
place-lane: build/lane/7_place.odb
abstract-lane: build/lane/lane.lef
cts-lane: build/lane/8_cts.odb
global-route-lane: build/lane/9_global_route.odb
fill-lane: build/lane/10_fill.odb
route-lane: build/lane/11_route.odb
gds-lane: build/lane/lane.gds
views-lane: $(LANE_VIEWS)
final-lane: gds-lane views-lane
synth-convolver: build/convolver/1_synth.v
floorplan-convolver: build/convolver/3_pdn.odb
place-convolver: build/convolver/7_place.odb
trees-convolver: build/convolver/8_trees.odb
cts-convolver: build/convolver/8_cts.odb
global-route-convolver: build/convolver/9_global_route.odb
fill-convolver: build/convolver/10_fill.odb
route-convolver: build/convolver/11_route.odb
gds-convolver: $(CONVOLVER_GDS)
views-convolver: $(CONVOLVER_VIEWS)
gds-lane$(RELEASE_SUFFIX): gds-lane
gds-convolver$(RELEASE_SUFFIX): gds-convolver
picture-convolver: doc/images/convolver.png
picture-lane: doc/images/lane.png
gate-lane: build/lane/gate_func.pass build/lane/gate_shift.pass
gate-convolver: build/convolver/gate_func.pass build/convolver/gate_shift.pass

# FLOORPLAN AND SCAN CHECK
check_floorplan = python3 flow/check_floorplan.py --level $(1) --floorplan build/$(1)/2_floorplan.def \
  --pdn build/$(1)/3_pdn.def --placed build/$(1)/7_place.def

check-floorplan-lane: build/lane/7_place.def
	$(call check_floorplan,lane)

check-floorplan-convolver: build/convolver/7_place.def
	$(call check_floorplan,convolver)

check-floorplan: check-floorplan-lane check-floorplan-convolver

# The bad case holds one fault for each check in its expected list, and the check
# must fail on each of them.
bad_case := tests/cases/floorplan_bad
test-check-floorplan:
	@mkdir -p build
	@if python3 flow/check_floorplan.py --level lane --settings $(bad_case)/settings.txt --floorplan $(bad_case)/layout.def \
	  --pdn $(bad_case)/layout.def --placed $(bad_case)/layout.def > build/check_floorplan_bad.log; then \
	  echo "the floorplan check passed a bad layout"; exit 1; fi
	@sed -n 's/^FAIL \([^:]*\):.*/\1/p' build/check_floorplan_bad.log | diff - $(bad_case)/expected.txt
	@while read -r message; do grep -qF "$$message" build/check_floorplan_bad.log || \
	  { echo "the floorplan check missed: $$message"; exit 1; }; done < $(bad_case)/expected_messages.txt
	@sed 's/^floor_utilization = .*/&\nfloor_die_width = 60.0/' $(bad_case)/settings.txt > build/check_floorplan_bad_width.txt
	@if python3 flow/check_floorplan.py --level lane --settings build/check_floorplan_bad_width.txt --floorplan $(bad_case)/layout.def \
	  --pdn $(bad_case)/layout.def --placed $(bad_case)/layout.def > build/check_floorplan_bad_width.log; then \
	  echo "the floorplan check passed a die of another width"; exit 1; fi
	@grep -q "^FAIL die width: .* kept at 60.0 um" build/check_floorplan_bad_width.log || \
	  { echo "the floorplan check missed the die width"; exit 1; }
	@echo "the floorplan check fails the bad layout on each planted fault, and on a die of another width"

# The lane's crossing-hold list with a renamed register must stop the clock tree stage
.PHONY: test-crossing-holds-bad
test-crossing-holds-bad: build/lane/7_place.odb
	@mkdir -p build/crossing_holds_bad
	@if $(call layout_run,lane,tests/cases/crossing_holds_bad/check.tcl,,build/crossing_holds_bad/check.log,); then \
	  echo "a crossing-hold name that matches no pin passed"; exit 1; fi
	@grep -q "crossing hold: 'output_side.read_held_n_at_write_q\[0\]\$$_DFF_P_/D' matches 0 pins, not one" \
	  build/crossing_holds_bad/check.log || { echo "the crossing-hold check failed for another reason"; \
	  tail -5 build/crossing_holds_bad/check.log; exit 1; }
	@echo "a crossing-hold name that matches no pin stops the stage"

# Each bad case plants faults in the constraints, or in a stitched database read by a
# session that never saves it. The gate must fail on each fault.
gate_cases := $(wildcard tests/cases/gate_bad/*.tcl)
test-gate-checks: build/lane/6_spares.odb build/convolver/6_spares.odb
	@mkdir -p build/gate_bad
	@for script in $(gate_cases); do \
	  name=$$(basename $$script .tcl); log=build/gate_bad/$$name.log; \
	  if $(call layout_run,$${name%%_*},$$script,func,$$log,); then echo "the gate passed $$name"; exit 1; fi; \
	  while read -r message; do grep "^FAIL" $$log | grep -qF "$$message" || \
	    { echo "the gate missed in $$name: $$message"; tail -20 $$log; exit 1; }; done < $${script%.tcl}.expected; \
	  echo "$$name: $$(grep -c '^FAIL' $$log) faults found"; \
	done
	@echo "the gate fails each bad case on each planted fault"

# HAND-OFF VIEWS
# A routed level's views in build/LEVEL/handoff$(RELEASE_SUFFIX):
# abstract, Liberty by corner, GDS, netlist, SPEF and one SDC for each mode, and at
# the top the clock reports of the same build. The kit has one set of extraction rules, so the route stage's SPEF serves
# all three corners and is handed off once, under a name that says so. Each SDC
# stands alone: handoff_sdc.tcl writes it from the committed constraints as they
# apply to the routed netlist, and keeps beside it what the timer applied
# (build/handoff_check/sdc) for the read-back check.
.PHONY: views handoff-lane handoff-convolver handoff-check test-handoff-check-bad

HANDOFF_THREADS ?= 4
HANDOFF_DIR := build/handoff_check$(RELEASE_SUFFIX)
handoff_copy = @mkdir -p $(@D) && cp $< $@

# What each level hands off in this release
handoff_folder_lane := build/lane/handoff$(RELEASE_SUFFIX)
handoff_folder_convolver := build/convolver/handoff$(RELEASE_SUFFIX)
handoff_final_lane := build/lane/$(LANE_FINAL)
handoff_final_convolver := build/convolver/$(CONVOLVER_FINAL)
handoff_views_lane := $(LANE_VIEW_DIR)
handoff_views_convolver := $(CONVOLVER_VIEW_DIR)
handoff_gds_lane := $(LANE_GDS)
handoff_gds_convolver := $(CONVOLVER_GDS)

# The top's SDC session reads the release's lane views at SS and FF.
handoff_sdc_inputs_lane :=
handoff_sdc_inputs_convolver := $(LANE_VIEW_DIR)/lane_ss.lib $(LANE_VIEW_DIR)/lane_ff.lib
handoff_reports_lane :=
handoff_reports_convolver := convolver_clock_trunk.rpt convolver_gate_enables.rpt

# $(1) level. The abstract and Liberty come first, so that a level without them stops
# before anything else is built. Files that the list no longer holds are removed.
define handoff_rules
handoff_$(1) := $$(addprefix $(handoff_folder_$(1))/,$(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib $(1).gds $(1).v \
  $(1)_all_corners.spef $(1)_func.sdc $(1)_shift.sdc $(handoff_reports_$(1)))

$(handoff_folder_$(1))/$(1).lef: $(handoff_views_$(1))/$(1).lef
	$$(handoff_copy)

$(handoff_folder_$(1))/$(1)_%.lib: $(handoff_views_$(1))/$(1)_%.lib
	$$(handoff_copy)

$(handoff_folder_$(1))/$(1).gds: $(handoff_gds_$(1))
	$$(handoff_copy)

$(handoff_folder_$(1))/$(1).v: $(handoff_final_$(1)).v
	$$(handoff_copy)

$(handoff_folder_$(1))/$(1)_all_corners.spef: $(handoff_final_$(1)).spef
	$$(handoff_copy)

$(handoff_folder_$(1))/$(1)_%.sdc $(HANDOFF_DIR)/sdc/$(1)_%.sdc: flow/handoff_sdc.tcl constraints/$(1)_%.sdc \
  $(handoff_final_$(1)).v $(handoff_final_$(1)).spef $$(settings_$(1)) $(handoff_sdc_inputs_$(1))
	@mkdir -p $(handoff_folder_$(1)) $(HANDOFF_DIR)/sdc
	HANDOFF_SDC=$(handoff_folder_$(1))/$(1)_$$*.sdc HANDOFF_APPLIED=$(HANDOFF_DIR)/sdc/$(1)_$$*.sdc FLOW_THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_STAGE=$$(notdir $(handoff_final_$(1))) FLOW_LANE_VIEWS=$(LANE_VIEW_DIR) \
	  $$(call layout_run,$(1),flow/handoff_sdc.tcl,$$*,$(HANDOFF_DIR)/sdc/$(1)_$$*.log,) || \
	  { tail -5 $(HANDOFF_DIR)/sdc/$(1)_$$*.log; exit 1; }
	@grep -h "^handoff_sdc:" $(HANDOFF_DIR)/sdc/$(1)_$$*.log

handoff-$(1): $$(handoff_$(1))
	@for file in $(handoff_folder_$(1))/*; do case " $$^ " in *" $$$$file "*) ;; \
	  *) rm -f $$$$file; echo "handoff-$(1): removed $$$$file";; esac; done
	@echo "handoff-$(1): $$(words $$^) views in $(handoff_folder_$(1))"
endef

$(eval $(call handoff_rules,lane))
$(eval $(call handoff_rules,convolver))

$(handoff_folder_convolver)/convolver_clock_trunk.rpt: $(call clock_report_file,trunk_report).rpt
	$(handoff_copy)

$(handoff_folder_convolver)/convolver_gate_enables.rpt: $(call clock_report_file,gate_report).rpt
	$(handoff_copy)

views: handoff-lane handoff-convolver

# HAND-OFF CHECK
# Each level, mode and corner is timed in two sessions of its own: the reference on
# the routed build with the committed constraints, and the read-back on the hand-off
# folder alone, with the kit's cell and SRAM Liberty and at the top the lane's
# hand-off Liberty. Worst setup and hold slack must agree within 2 ps, no endpoint
# may go unconstrained, the timer may say nothing while it reads the SDC, and what it
# applies must equal what the committed SDC applied.
HANDOFF_TOLERANCE := 2
HANDOFF_RUNS := $(foreach level,lane convolver,$(foreach mode,func shift,$(foreach corner,SS FF,$(level)_$(mode)_$(corner))))
HANDOFF_SCRIPTS := flow/handoff_timing.tcl $(FLOW_COMMON)
HANDOFF_APPLIED := $(foreach level,lane convolver,$(foreach mode,func shift,$(HANDOFF_DIR)/sdc/$(level)_$(mode).sdc))

# $(1) level, $(2) mode, $(3) corner, $(4) output folder, $(5) netlist, $(6) SPEF, $(7) SDC,
# $(8) folder of the lane's Liberty at the top
handoff_timing = HANDOFF_NETLIST=$(5) HANDOFF_SPEF=$(6) HANDOFF_SDC=$(7) HANDOFF_PARTITION_DIR=$(8) \
  HANDOFF_RESULT=$(4)/$(1)_$(2)_$(3).txt HANDOFF_APPLIED=$(4)/$(1)_$(2)_$(3).sdc FLOW_THREADS=$(HANDOFF_THREADS) \
  $(call layout_run,$(1),flow/handoff_timing.tcl,$(2),$(4)/$(1)_$(2)_$(3).log,$(3))

# $(1) level, $(2) mode, $(3) corner, $(4) output folder, $(5) the level's hand-off
# folder, $(6) the lane's. A session that stops leaves its log and no result, which
# the comparison fails.
handoff_readback = mkdir -p $(4) && rm -f $(4)/$(1)_$(2)_$(3).txt && \
  { $(call handoff_timing,$(1),$(2),$(3),$(4),$(5)/$(1).v,$(5)/$(1)_all_corners.spef,$(5)/$(1)_$(2).sdc,$(6)) || true; }

# $(1) read-back folder, $(2) runs
handoff_compare = python3 flow/handoff_check.py --reference $(HANDOFF_DIR)/reference --readback $(1) \
  --applied $(HANDOFF_DIR)/sdc --tolerance $(HANDOFF_TOLERANCE) $(2)

# $(1) level, $(2) mode, $(3) corner
define handoff_check_rules
$(HANDOFF_DIR)/reference/$(1)_$(2)_$(3).txt: $(HANDOFF_SCRIPTS) constraints/$(1)_$(2).sdc $(handoff_final_$(1)).v \
  $(handoff_final_$(1)).spef $$(settings_$(1)) $(handoff_sdc_inputs_$(1))
	@mkdir -p $$(@D)
	$$(call handoff_timing,$(1),$(2),$(3),$$(@D),$(handoff_final_$(1)).v,$(handoff_final_$(1)).spef,constraints/$(1)_$(2).sdc,$(LANE_VIEW_DIR)) || \
	  { tail -5 $$(@D)/$(1)_$(2)_$(3).log; exit 1; }

$(HANDOFF_DIR)/readback/$(1)_$(2)_$(3).log: $(HANDOFF_SCRIPTS) $$(handoff_$(1)) $(if $(filter convolver,$(1)),$$(handoff_lane))
	$$(call handoff_readback,$(1),$(2),$(3),$$(@D),$(handoff_folder_$(1)),$(handoff_folder_lane))
endef
$(foreach run,$(HANDOFF_RUNS),$(eval $(call handoff_check_rules,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(word 3,$(subst _, ,$(run))))))

handoff-check: $(HANDOFF_APPLIED) \
  $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_DIR)/reference/$(run).txt $(HANDOFF_DIR)/readback/$(run).log)
	@$(call handoff_compare,$(HANDOFF_DIR)/readback,$(HANDOFF_RUNS))

# Each bad case is a hand-off folder with one view left out or one SDC edited, as
# the recipe in tests/cases/handoff_bad makes it, read back at one mode and corner.
# The check must fail each for the reason listed beside it.
HANDOFF_BAD := $(HANDOFF_DIR)/bad
HANDOFF_BAD_CASES := tests/cases/handoff_bad
test-handoff-check-bad: handoff-lane handoff-convolver $(HANDOFF_APPLIED) $(HANDOFF_DIR)/reference/lane_func_SS.txt \
  $(HANDOFF_DIR)/reference/convolver_func_SS.txt
	@rm -rf $(HANDOFF_BAD)
	@sh $(HANDOFF_BAD_CASES)/make_cases.sh $(HANDOFF_BAD_CASES) $(handoff_folder_lane) $(handoff_folder_convolver) $(HANDOFF_BAD)
	@grep -v "^#" $(HANDOFF_BAD_CASES)/cases.txt | while read -r name level mode corner reason; do \
	  folder=$(HANDOFF_BAD)/$$name; \
	  $(call handoff_readback,$${level},$${mode},$${corner},$$folder/result,$$folder/$${level},$$folder/lane); \
	  if $(call handoff_compare,$$folder/result,$${level}_$${mode}_$${corner}) > $$folder/check.log; then \
	    echo "the hand-off check passed $$name"; exit 1; fi; \
	  grep -q "^HANDOFF FAIL" $$folder/check.log && grep -q "FAIL: .*$$reason" $$folder/check.log || \
	    { echo "the hand-off check failed $$name for another reason"; cat $$folder/check.log; exit 1; }; \
	  echo "$$name: $$(grep -o 'FAIL: .*' $$folder/check.log | head -1 | cut -c1-160)"; \
	done
	@echo "the hand-off check fails each bad folder for its own reason"

clean:
	rm -rf build/lane build/convolver

# CHECKS
# Read last, so that the level settings above are known to their rules.
include verify.mk
include mtbf.mk
include tests/formal/formal.mk
