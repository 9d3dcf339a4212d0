SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# synthesis of one level: $(1) top, $(2) output folder; settings come from SYNTH_* in the environment
synthesize = $(SYNTHESIS_TOOL) --run-record $(2)/run.json $(TOOLS_DIR)synth.tcl $(1) $(2) > $(2)/synthesis.log 2>&1

# the layout flow runs its OpenROAD steps on the place and route tool, with the tool's own setup
# ahead of the floorplan
FLOW_TOOL_SETTINGS = OPENROAD_EXE=$(shell command -v $(LAYOUT_TOOL)) PRE_FLOORPLAN_TCL=$(abspath $(TOOLS_DIR)layout_setup.tcl)

# equivalence of a layout netlist with the RTL: $(1) top, $(2) work folder, $(3) netlist;
# settings come from EQUIVALENCE_* in the environment
equivalence = $(TOOLS_DIR)equivalence.sh $(1) $(2) $(3)
