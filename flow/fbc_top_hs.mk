include $(dir $(lastword $(MAKEFILE_LIST)))fbc_top_lp.mk

# release 2.0: release 1.2's flow at 0.909 ns, on release 1.3's floorplan and pins

# no power recovery at the grade's tops (RECOVERY_LEVELS): at 18 ps the twolevel top's swaps left
# 19.0 ps and routing the changed nets again took 2.6 ps more, past the stage's 1 ps guard; with
# swaps kept off paths under 40, 60 and 1,000 ps the worst path, untouched, still lost 2.4, 2.4 and
# 1.0 ps to the nets routed again around it, past the 0.5 ps that the stage allows. The top's own
# leakage is 0.26 mW, and the swaps saved 2.5 uW of it.
