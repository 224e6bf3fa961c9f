# RELEASE
# This tree builds release 3.3: the lane of release 3.1 and the top of release 3.2,
# both unchanged, signed off with the workload at every clock of the grade. Releases
# 3.2, 3.1, 3.0, 2.0, 1.1 and 1.0 are built from their own commits.
RELEASE ?= 3.3

ifneq ($(RELEASE),3.3)
$(error RELEASE must be 3.3; release 3.2 is built from commit 024d3ad, 3.1 from ef1c8ea, 3.0 from 5dac717, 2.0 from e208c03, 1.1 from 78a718f and 1.0 from 19b2ad2)
endif

RTL_DIR := rtl
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
RTL_READY :=
CONVOLVER_FINAL := 11_route
CONVOLVER_GDS := build/convolver/convolver_3.3.gds
CONVOLVER_VIEW_DIR := build/convolver/views_3.3
CONVOLVER_CONFIG := signoff/convolver-3.3.toml
RELEASE_SUFFIX := -3.3

# The lane is release 3.1's, signed off under its 3.3 configuration
LANE_FINAL := 11_route
LANE_GDS := build/lane/lane.gds
LANE_VIEW_DIR := build/lane/views
LANE_CONFIG := signoff/lane-3.3.toml
