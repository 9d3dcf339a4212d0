export DESIGN_NAME = fbc_lane
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)fbc_lane.floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)fbc_lane.pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)fbc_lane.pins.tcl
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export SCAN_FIRST_PORT = 0

# the staging memories have no layout
export GDS_ALLOW_EMPTY = fakeregfile_64x64
