export PLATFORM = asap7
export FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# three threshold flavours; LVT first gives taps, ties, fill and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# slow corner for setup, fast for hold
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS)

# synthesis is done ahead of the flow, which starts from its netlist
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(LEVEL_BUILD)/flow.sdc
export FLOW_SDC = $(LEVEL_BUILD)/flow.sdc
export SKIP_REPORT_METRICS = 1

# floorplan from the generated geometry
include $(LEVEL_BUILD)/floorplan.mk
export FLOORPLAN_GEOMETRY = $(LEVEL_BUILD)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl

# macros are placed by the floorplan scripts, whose keep-outs replace the macro placer's halos
export MACRO_PLACE_HALO = 0 0

# routing from M2 up, the top layer set by each level
export MIN_ROUTING_LAYER = M2

# placement: chains are stitched once cells have places
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L

# clock tree: the memories join the register tree once it stands, and timing is repaired after
# the constraints are read again against the tree
export PRE_CTS_TCL = $(FLOW_DIR)clock_tree_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -max_skew 30
export CLOCK_MEMORY_BUFFER = BUFx12f_ASAP7_75t_R

# hold is repaired with a margin for the extracted wires and for flat timing across the levels
export HOLD_SLACK_MARGIN = 10

# filler cells alone, since decap cells placed after routing can break the spacing to wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
