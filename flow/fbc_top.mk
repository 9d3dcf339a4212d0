export DESIGN_NAME = fbc_top
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# write buffer memories and the lane's views at each corner
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(LANE_VIEWS)/fbc_lane.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LANE_VIEWS)/fbc_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LANE_VIEWS)/fbc_lane_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LANE_VIEWS)/fbc_lane_typical.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(LANE_VIEWS)/fbc_lane_slow.lib

# floorplan: the lanes' halo is kept small so that the west strip keeps its rows, and the
# memories' pin channels are blocked by the floorplan script instead
export FOOTPRINT_TCL = $(FLOW_DIR)fbc_top.floorplan.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export PDN_TCL = $(FLOW_DIR)fbc_top.pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)fbc_top.pins.tcl
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = 8
export SCAN_FIRST_PORT = 16

# clock tree: the lanes stay on it, so that their registers are balanced against the top's by the
# latency that their views give
export CLOCK_TREE_BLOCKS = fbc_lane

# final report: resistance of the mesh layers
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)upper_layers_rc.tcl

# the lanes' layout comes from their own GDS; neither the write buffer memories nor the lanes'
# staging memories have one
export ADDITIONAL_GDS = $(LANE_VIEWS)/fbc_lane.gds
export GDS_ALLOW_EMPTY = fakeram_256x128|fakeregfile_64x64
