include $(dir $(lastword $(MAKEFILE_LIST)))fbc_lane_lp.mk

# release 2.0: release 1.2's flow at 0.909 ns; the lane's start-of-frame output joins its tile
# outputs on the east edge
export POST_PDN_TCL = $(FLOW_DIR)fbc_lane_hs.pins.tcl
