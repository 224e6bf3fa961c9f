# RELEASE
# Release 2.0 rebuilds the lane from its RTL. The top keeps the layout of releases
# 1.0 and 1.1, built against the 1.0 lane's abstract and views in views/lane-1.0,
# and takes the 2.0 lane by its views and GDS. Releases 1.0 and 1.1 are built from
# their own commits.
RELEASE ?= 2.0

ifeq ($(RELEASE),2.0)
RTL_DIR := rtl
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
LANE_FINAL := 11_route
LANE_GDS := build/lane/lane.gds
LANE_VIEW_DIR := build/lane/views
CONVOLVER_GDS := build/convolver/convolver_2.0.gds
CONVOLVER_VIEW_DIR := build/convolver/views_2.0
RELEASE_SUFFIX := -2.0
else
$(error RELEASE 2.0 is the only one built here; release 1.0 is built from commit 19b2ad2 and release 1.1 from 78a718f)
endif
