include $(dir $(lastword $(MAKEFILE_LIST)))fbc_top_hs.mk

# release 2.1: release 2.0's flow over release 2.0's lanes, on a wider top whose second pair of
# write buffer memories stands east of the first (flow/floorplan_deep.py)

# clock tree: hold repair is kept off the quadrant streams' nets into the lanes
export PRE_CTS_TCL = $(FLOW_DIR)clock_tree_prepare_deep.tcl
