# RELEASE
# This tree builds release 3.4: the lane of release 3.1, unchanged, and a top laid
# out again from RTL whose resets act with the receiving clock stopped. Releases
# 3.3, 3.2, 3.1, 3.0, 2.0, 1.1 and 1.0 are built from their own commits.
RELEASE ?= 3.4

ifneq ($(RELEASE),3.4)
$(error RELEASE must be 3.4; release 3.3 is built from commit bd5fa6a, 3.2 from 024d3ad, 3.1 from ef1c8ea, 3.0 from 5dac717, 2.0 from e208c03, 1.1 from 78a718f and 1.0 from 19b2ad2)
endif

RTL_DIR := rtl
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
RTL_READY :=
CONVOLVER_FINAL := 11_route
CONVOLVER_GDS := build/convolver/convolver_3.4.gds
CONVOLVER_VIEW_DIR := build/convolver/views_3.4
CONVOLVER_CONFIG := signoff/convolver-3.4.toml
RELEASE_SUFFIX := -3.4

# The lane is release 3.1's, signed off under its 3.4 configuration
LANE_FINAL := 11_route
LANE_GDS := build/lane/lane.gds
LANE_VIEW_DIR := build/lane/views
LANE_CONFIG := signoff/lane-3.4.toml
