# RELEASE
# Release 3.1 is the default. RELEASE=3.2 selects the clear mask, a metal-only fix
# on the routed 3.1 top, which does not meet the grade yet. The committed RTL and
# scripts stay as at 3.1, so that make still rebuilds the 3.1 databases, and 3.2
# patches a copy of the RTL. Releases 3.0, 2.0, 1.1 and 1.0 are built from their
# own commits.
RELEASE ?= 3.1

ECO_PATCH := eco/status_clear_mask.patch
ECO_RTL_DIR := build/eco/rtl
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(sort $(wildcard rtl/*.sv)))

ifeq ($(RELEASE),3.1)
RTL_DIR := rtl
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
RTL_READY :=
CONVOLVER_FINAL := 11_route
CONVOLVER_GDS := build/convolver/convolver_3.1.gds
CONVOLVER_VIEW_DIR := build/convolver/views_3.1
CONVOLVER_CONFIG := signoff/convolver-3.1.toml
RELEASE_SUFFIX := -3.1
else ifeq ($(RELEASE),3.2)
RTL_DIR := $(ECO_RTL_DIR)
RTL_SOURCES := $(ECO_RTL)
RTL_READY := $(ECO_RTL_DIR)/.patched
CONVOLVER_FINAL := 13_eco
CONVOLVER_GDS := build/convolver/convolver_3.2.gds
CONVOLVER_VIEW_DIR := build/convolver/views_3.2
CONVOLVER_CONFIG := signoff/convolver-3.2.toml
RELEASE_SUFFIX := -3.2
else
$(error RELEASE must be 3.2 or 3.1; release 3.0 is built from commit 5dac717, 2.0 from e208c03, 1.1 from 78a718f and 1.0 from 19b2ad2)
endif

# The lane is the same in both
LANE_FINAL := 11_route
LANE_GDS := build/lane/lane.gds
LANE_VIEW_DIR := build/lane/views
LANE_CONFIG := signoff/lane-3.1.toml
