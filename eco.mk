# RELEASE 1.1
# The 1.0 RTL and scripts stay as they are, so that make still rebuilds the 1.0
# database. Release 1.1 patches a copy of the RTL in the build folder and applies
# the change to the routed 1.0 lane by a scripted ECO stage.
# The patch and the folders of each release are named in release.mk.

# PATCHED RTL
build/eco/rtl.inputs: FORCE $(wildcard rtl/*.sv) $(ECO_PATCH)
	$(stamp)

$(ECO_RTL_DIR)/.patched: build/eco/rtl.inputs
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp rtl/*.sv $(ECO_RTL_DIR)/
	cd build/eco && patch -p1 --no-backup-if-mismatch --quiet < $(abspath $(ECO_PATCH))
	touch $@

$(ECO_RTL): $(ECO_RTL_DIR)/.patched ;

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_DIR)/.patched

# ECO LAYOUT
# The change goes into the routed 1.0 lane by a stage of its own, which adds and
# rewires cells, routes only the nets that they touch and repairs hold on the new
# paths. Pins, outline and clock tree stay as at 1.0, so that the top takes the new
# lane by its views and GDS alone. The level's settings are listed here, because the
# Makefile sets them only after this file is read.
ECO_SETTINGS := flow/lane/settings.tcl flow/kit.tcl flow/design.tcl flow/common.tcl flow/query.tcl flow/backend.tcl \
  $(LAYOUT_HOOKS) $(wildcard constraints/*.sdc)

build/lane/13_eco.inputs: FORCE flow/lane/eco.tcl build/lane/11_route.odb build/lane/11_route.spef $(ECO_SETTINGS)
	$(stamp)

build/lane/13_eco.odb: build/lane/13_eco.inputs
	$(call layout_stage,lane,flow/lane/eco.tcl,13_eco)

build/lane/13_eco.def build/lane/13_eco.v build/lane/13_eco.spef: build/lane/13_eco.odb ;

# GDS
build/lane/gds_1.1.inputs: FORCE flow/gds.py build/lane/13_eco.def $(ECO_SETTINGS)
	$(stamp)

build/lane/lane_1.1.gds: build/lane/gds_1.1.inputs
	klayout -zz -rd def=build/lane/13_eco.def -rd out=$@ -rd tech=$(call query,lane,kit_layout_tech) \
	  -rd lefs="$(call query,lane,lefs)" -rd cells="$(call query,lane,gds)" -r flow/gds.py \
	  > build/lane/12_gds_1.1.log 2>&1 || { tail -20 build/lane/12_gds_1.1.log; exit 1; }
	grep -h "^gds:" build/lane/12_gds_1.1.log

# VIEWS
# One session a corner, as at 1.0, and the SS session also writes the abstract.
# $(1) corner, $(2) its tag
define eco_view_rules
build/lane/views_1.1_$(1).inputs: FORCE flow/lane/views.tcl build/lane/13_eco.odb build/lane/13_eco.spef $(ECO_SETTINGS)
	$$(stamp)

build/lane/views_1.1/lane_$(2).lib: build/lane/views_1.1_$(1).inputs
	FLOW_STAGE=13_eco FLOW_VIEWS=views_1.1 $$(call layout_run,lane,flow/lane/views.tcl,,build/lane/views_1.1_$(1).log,$(1)) || \
	  { tail -30 build/lane/views_1.1_$(1).log; exit 1; }
	grep -h "^views_" build/lane/views_1.1_$(1).log
endef
$(eval $(call eco_view_rules,SS,ss))
$(eval $(call eco_view_rules,TT,tt))
$(eval $(call eco_view_rules,FF,ff))
build/lane/views_1.1/lane.lef: build/lane/views_1.1/lane_ss.lib ;

# The top's database is kept, so the abstract must give the outline and every pin,
# in order and shape, exactly as at 1.0.
lef_pins = sed -n '/^  SIZE /p; /^  PIN /,/^  END /p' $(1)

build/lane/views_1.1/lane.pins: build/lane/views_1.1/lane.lef build/lane/views/lane.lef
	$(call lef_pins,build/lane/views/lane.lef) > $@.1.0
	$(call lef_pins,build/lane/views_1.1/lane.lef) > $@.new
	test "$$(grep -c '^  PIN ' $@.new)" -gt 0
	diff $@.1.0 $@.new
	mv $@.new $@
	@echo "views-lane-1.1: outline and $$(grep -c '^  PIN ' $@) pins as at 1.0"

LANE_VIEWS_1.1 := build/lane/views_1.1/lane.lef build/lane/views_1.1/lane_ss.lib build/lane/views_1.1/lane_tt.lib \
  build/lane/views_1.1/lane_ff.lib

.PHONY: eco-lane gds-lane-1.1 views-lane-1.1
eco-lane: build/lane/13_eco.odb
# The lane's sign-off also reads the patched RTL's synthesis netlist.
gds-lane-1.1: build/lane/lane_1.1.gds build/eco/synth/1_synth.v
views-lane-1.1: $(LANE_VIEWS_1.1) build/lane/views_1.1/lane.pins

# TOP LAYOUT
# Sign-off's frozen check can't take the top's 1.0 layout as the start of the 1.1
# layout, which is the same file, so the top's own shapes and instances in the 1.1
# GDS are compared with the 1.0 GDS here. Only the lane's cell may differ.
gds_compare = klayout -zz -rd before=$(1) -rd after=$(2) -rd changed="$(3)" -r flow/gds_compare.py

.PHONY: frozen-top test-frozen-top-bad
frozen-top: build/convolver/convolver.gds $(CONVOLVER_GDS)
	$(call gds_compare,build/convolver/convolver.gds,$(CONVOLVER_GDS),lane)

# It must fail when the lane is not named as changed, and on a top wire moved by
# 10 database units.
FROZEN_TOP_BAD := build/frozen_top_bad
test-frozen-top-bad: build/convolver/convolver.gds $(CONVOLVER_GDS)
	@mkdir -p $(FROZEN_TOP_BAD)
	@if $(call gds_compare,build/convolver/convolver.gds,$(CONVOLVER_GDS),) > $(FROZEN_TOP_BAD)/lane.log; then \
	  echo "the top compare passed a changed lane cell"; exit 1; fi
	@grep "FAIL cell lane differs" $(FROZEN_TOP_BAD)/lane.log
	klayout -zz -rd input=$(CONVOLVER_GDS) -rd output=$(FROZEN_TOP_BAD)/moved.gds -rd layer=30 \
	  -r tests/cases/frozen_top_bad/move_shape.py
	@if $(call gds_compare,$(CONVOLVER_GDS),$(FROZEN_TOP_BAD)/moved.gds,lane) > $(FROZEN_TOP_BAD)/moved.log; then \
	  echo "the top compare passed a moved top wire"; exit 1; fi
	@grep "FAIL convolver's own shapes differ on layers 30/0" $(FROZEN_TOP_BAD)/moved.log
	@echo "the top compare fails a changed lane cell left unnamed and a moved top wire"

