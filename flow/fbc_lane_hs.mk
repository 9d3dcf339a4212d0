include $(dir $(lastword $(MAKEFILE_LIST)))fbc_lane_lp.mk

# release 2.0: release 1.2's flow at 0.909 ns; the lane's start-of-frame output joins its tile
# outputs on the east edge
export POST_PDN_TCL = $(FLOW_DIR)fbc_lane_hs.pins.tcl

# no power recovery at the grade's lanes (RECOVERY_LEVELS): with the coded words' budget at 470 ps
# the stage stopped on its guard, which allows the worst path 0.5 ps for the changed nets routed
# again when it starts under the 18 ps margin: base 18.3 to 17.2 ps, twolevel to under 7.7 ps. The
# swaps would have saved 7 uW of leakage a lane, and the SLVT share stays under 32% without them.
