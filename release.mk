# RELEASE
# Release 3.1 is release 3.0, the speed grade, with spare cells laid out in both
# levels. Releases 3.0, 2.0, 1.1 and 1.0 are built from their own commits.
RELEASE ?= 3.1

ifeq ($(RELEASE),3.1)
RTL_DIR := rtl
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
LANE_FINAL := 11_route
LANE_GDS := build/lane/lane.gds
LANE_VIEW_DIR := build/lane/views
CONVOLVER_GDS := build/convolver/convolver_3.1.gds
CONVOLVER_VIEW_DIR := build/convolver/views_3.1
RELEASE_SUFFIX := -3.1
else
$(error RELEASE 3.1 is the only one built here; release 3.0 is built from commit 5dac717, 2.0 from e208c03, 1.1 from 78a718f and 1.0 from 19b2ad2)
endif
