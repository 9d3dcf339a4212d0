include $(dir $(lastword $(MAKEFILE_LIST)))fbc_top_lp.mk

# release 2.0: release 1.2's flow at 0.909 ns, on release 1.3's floorplan and pins

# power recovery: at 18 ps the twolevel top's swaps left 19.0 ps, and routing the changed nets again
# took 2.6 ps more, past the stage's 1 ps guard; swaps here stay off paths under 60 ps
export RECOVERY_SETUP_MARGIN = 60
