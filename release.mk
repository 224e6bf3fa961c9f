# RELEASE
# Release 3.0 is the speed grade: both levels laid out again from the 2.0 RTL with
# every clock 10% faster. Releases 2.0, 1.1 and 1.0 are built from their own commits.
RELEASE ?= 3.0

ifeq ($(RELEASE),3.0)
RTL_DIR := rtl
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
LANE_FINAL := 11_route
LANE_GDS := build/lane/lane.gds
LANE_VIEW_DIR := build/lane/views
CONVOLVER_GDS := build/convolver/convolver_3.0.gds
CONVOLVER_VIEW_DIR := build/convolver/views_3.0
RELEASE_SUFFIX := -3.0
else
$(error RELEASE 3.0 is the only one built here; release 2.0 is built from commit e208c03, 1.1 from 78a718f and 1.0 from 19b2ad2)
endif
