include $(dir $(lastword $(MAKEFILE_LIST)))fbc_top.mk

# release 1.2: spare cells placed ahead of global placement, the chains ordered by clock leaf once
# the tree stands, and power recovered on the routed layout
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)spare_cells.tcl
export POST_CTS_TCL = $(FLOW_DIR)clock_tree_lp.tcl

# clock tree: the memories' clock gates are held off the tree and clocked beside the memories
export PRE_CTS_TCL = $(FLOW_DIR)clock_tree_prepare_lp.tcl
export MEMORY_GATE_LEVELS = 3
