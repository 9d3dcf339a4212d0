include $(dir $(lastword $(MAKEFILE_LIST)))fbc_top_hs.mk

# release 2.1: release 2.0's flow over release 2.0's lanes, on a wider top whose second pair of
# write buffer memories stands east of the first (flow/floorplan_deep.py)
