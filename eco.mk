# RELEASE 3.2
# The patched RTL is a copy in the build folder, and the change reaches the routed
# 3.1 top by a metal-only stage of its own. The lane is that of release 3.1.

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

.PHONY: eco-rtl eco-convolver
eco-rtl: $(ECO_RTL_DIR)/.patched

# METAL-ONLY FIX
# The plan maps the patch onto spares of the routed 3.1 top, found by query. The stage
# rewires them on the routed database, routes only the nets whose pins changed with
# every other net held, and writes the database, netlist and parasitics of 13_eco.
ECO_SCRIPTS := flow/convolver/eco_plan.py flow/convolver/eco.tcl flow/convolver/eco_route.tcl flow/convolver/eco_splice.py \
  flow/convolver/eco_final.tcl

build/convolver/13_eco.inputs: FORCE $(ECO_SCRIPTS) build/convolver/11_route.odb build/convolver/11_route.def \
  build/convolver/11_route.v build/convolver/11_route.spef $(settings_convolver) $(CONVOLVER_BACKEND)
	$(stamp)

# A round that leaves router violations against held nets releases those nets, and
# one with violations between changed nets gives up their spares; the next round
# plans again.
ECO_ROUNDS := 1 2 3 4 5

build/convolver/13_eco.odb: build/convolver/13_eco.inputs
	rm -f build/convolver/13_eco_route.released build/convolver/13_eco.avoid
	for round in $(ECO_ROUNDS); do \
	  python3 flow/convolver/eco_plan.py --netlist build/convolver/11_route.v --def build/convolver/11_route.def \
	    --avoid build/convolver/13_eco.avoid --out build/convolver/13_eco.plan > build/convolver/13_eco_plan.log 2>&1 || \
	    { tail -20 build/convolver/13_eco_plan.log; exit 1; }; \
	  grep -h "^eco plan: [0-9]" build/convolver/13_eco_plan.log; \
	  $(call layout_run,convolver,flow/convolver/eco.tcl,,build/convolver/13_eco_edit.log,) || \
	    { tail -20 build/convolver/13_eco_edit.log; exit 1; }; \
	  if $(call layout_run,convolver,flow/convolver/eco_route.tcl,,build/convolver/13_eco_route.log,); then break; fi; \
	  grep -h "^Error" build/convolver/13_eco_route.log; \
	  if [ $$round = $(lastword $(ECO_ROUNDS)) ]; then exit 1; fi; \
	done
	grep -h "^13_eco_route:" build/convolver/13_eco_route.log
	python3 flow/convolver/eco_splice.py --edited build/convolver/13_eco_edit.def --routed build/convolver/13_eco_route.def \
	  --nets build/convolver/13_eco_route.nets --out build/convolver/13_eco.def > build/convolver/13_eco_splice.log 2>&1 || \
	  { tail -20 build/convolver/13_eco_splice.log; exit 1; }
	grep -h "^eco splice:" build/convolver/13_eco_splice.log
	$(call layout_stage,convolver,flow/convolver/eco_final.tcl,13_eco)

build/convolver/13_eco.def build/convolver/13_eco.v build/convolver/13_eco.spef: build/convolver/13_eco.odb ;

eco-convolver: build/convolver/13_eco.odb

# The 3.2 configuration's lock, design and bench runs on the patched RTL, for CI,
# whatever release the other checks build
.PHONY: bench-eco
bench-eco: $(ECO_RTL_DIR)/.patched
	signoff run signoff/convolver-3.2.toml --only lock,design,bench -j 6 --out build/signoff/check-convolver-3.2-ci

# The fixed top with the islands whose spares the plan uses framed apart
.PHONY: picture-eco
doc/images/convolver-eco-3.2.png: build/convolver/13_eco.def build/convolver/13_eco.plan flow/picture.py
	$(call picture,convolver,$(CONVOLVER_PICTURE) -rd used=build/convolver/13_eco.plan,13_eco)

picture-eco: doc/images/convolver-eco-3.2.png

# The plan must stop on a spare whose input has left its tie net, and the splice on a
# routed DEF that moved a cell.
ECO_BAD := build/eco_bad
.PHONY: test-eco-bad
test-eco-bad: build/convolver/11_route.v build/convolver/11_route.def
	@rm -rf $(ECO_BAD)
	@mkdir -p $(ECO_BAD)
	@sed -f tests/cases/eco_bad/loaded_spare.sed build/convolver/11_route.v > $(ECO_BAD)/loaded.v
	@if cmp -s build/convolver/11_route.v $(ECO_BAD)/loaded.v; then echo "the loaded spare matched nothing"; exit 1; fi
	@if python3 flow/convolver/eco_plan.py --netlist $(ECO_BAD)/loaded.v --def build/convolver/11_route.def \
	  --out $(ECO_BAD)/loaded.plan > $(ECO_BAD)/loaded.log 2>&1; then echo "the plan took a spare off its tie net"; exit 1; fi
	@grep "spare spare_0_8 is not free" $(ECO_BAD)/loaded.log
	@sed -f tests/cases/eco_bad/moved_cell.sed build/convolver/11_route.def > $(ECO_BAD)/moved.def
	@if cmp -s build/convolver/11_route.def $(ECO_BAD)/moved.def; then echo "the moved cell matched nothing"; exit 1; fi
	@printf '%s\n' spare_0_low > $(ECO_BAD)/nets
	@if python3 flow/convolver/eco_splice.py --edited build/convolver/11_route.def --routed $(ECO_BAD)/moved.def \
	  --nets $(ECO_BAD)/nets --out $(ECO_BAD)/moved_out.def > $(ECO_BAD)/moved.log 2>&1; then \
	  echo "the splice took a routed DEF with a cell moved"; exit 1; fi
	@grep "places its components otherwise" $(ECO_BAD)/moved.log
	@echo "the plan stops on a spare off its tie net, and the splice on a moved cell"
