# RELEASE
# Release 1.1 is the default. RELEASE=1.0 selects the 1.0 RTL and the routed 1.0
# lane, from which release 1.1 starts, for the same targets and checks.
RELEASE ?= 1.1

ECO_PATCH := eco/lane_output_reset_order.patch
ECO_RTL_DIR := build/eco/rtl
ECO_RTL_ADDED := lane_output_fifo.sv
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(sort $(wildcard rtl/*.sv))) $(addprefix $(ECO_RTL_DIR)/,$(ECO_RTL_ADDED))

ifeq ($(RELEASE),1.0)
RTL_DIR := rtl
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
LANE_FINAL := 11_route
LANE_GDS := build/lane/lane.gds
LANE_VIEW_DIR := build/lane/views
CONVOLVER_GDS := build/convolver/convolver.gds
CONVOLVER_VIEW_DIR := build/convolver/views
RELEASE_SUFFIX :=
else ifeq ($(RELEASE),1.1)
RTL_DIR := $(ECO_RTL_DIR)
RTL_SOURCES := $(sort $(ECO_RTL))
LANE_FINAL := 13_eco
LANE_GDS := build/lane/lane_1.1.gds
LANE_VIEW_DIR := build/lane/views_1.1
CONVOLVER_GDS := build/convolver/convolver_1.1.gds
CONVOLVER_VIEW_DIR := build/convolver/views_1.1
RELEASE_SUFFIX := -1.1
else
$(error RELEASE must be 1.0 or 1.1)
endif
