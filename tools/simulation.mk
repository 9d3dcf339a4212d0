SIMULATOR := poppy
SIMULATION_THREADS ?= 1

# the scripts fill in {top} and {files}; netlists run without the cells' delays and timing checks
# build threads capped too, so that runs side by side each take one core
SIMULATE = $(SIMULATOR) sim --threads $(SIMULATION_THREADS) --build-threads 0 --top {top} -f {files}
SIMULATE_NETLIST = $(SIMULATE) -nospecify

# a testbench of the project's own, with $(1) defined: files that set no time unit get 1 ns, so that
# the bench's clock keeps its fractional period
simulate_bench = $(SIMULATE) --timescale 1ns/1ps $(addprefix -D,$(1))

CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
MACRO_MODELS = $(wildcard rtl/macro_models/*.sv)
RTL_CELL_MODELS = $(wildcard tb/cells/*.sv)
CHECKS ?= $(BUILD)/checks
CASES := tests/cases/checks

.PHONY: scan-shift-lane scan-shift-top reset-check reset-check-lane simulation-cases

# every chain of a level, from the netlist written after stitching, or the final one where the
# chains are ordered again after the clock tree; at the top the lanes' chains run through the
# lane's hand-off netlist
SCAN_LANE_NETLIST ?= $(LANE)/placed/fbc_lane.v
SCAN_LANE_READY ?= $(LANE)/checked

scan-shift-lane: $(SCAN_LANE_READY)
	SIMULATE='$(SIMULATE_NETLIST)' python3 scripts/scan_shift.py --top fbc_lane --work $(CHECKS)/scan-fbc_lane-$(REVISION) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) -- $(SCAN_LANE_NETLIST)

SCAN_TOP_NETLIST ?= $(TOP)/placed/fbc_top.v
SCAN_TOP_READY ?= $(TOP)/checked

scan-shift-top: $(SCAN_TOP_READY) $(LANE)/views.done
	SIMULATE='$(SIMULATE_NETLIST)' python3 scripts/scan_shift.py --top fbc_top --work $(CHECKS)/scan-fbc_top-$(REVISION) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) -- $(SCAN_TOP_NETLIST) $(LANE)/views/fbc_lane.v

# control outputs after reset from an unknown start: the top's RTL, and the lane's synthesized netlist
reset-check:
	SIMULATE='$(SIMULATE) $(addprefix -D,$(DEFINES))' python3 scripts/reset_unknowns.py --top fbc_top \
	  --work $(CHECKS)/reset-fbc_top-$(REVISION) $(TOP_RTL_FILES) $(MACRO_MODELS) $(RTL_CELL_MODELS)

reset-check-lane: $(LANE)/synth/fbc_lane.v
	SIMULATE='$(SIMULATE_NETLIST)' python3 scripts/reset_unknowns.py --top fbc_lane \
	  --work $(CHECKS)/reset-fbc_lane-$(REVISION) $(CELL_MODELS) $(MACRO_MODELS) --netlist $<

# each check against its generated cases: the good ones pass, the bad ones fail for their fault
expect = python3 scripts/$(1) > $(CHECKS)/cases/$(2).log; status=$$?; \
  if [ $(3) = pass ]; then test $$status -eq 0; else test $$status -eq 1 && grep -q '$(4)' $(CHECKS)/cases/$(2).log; fi || \
  { cat $(CHECKS)/cases/$(2).log; echo "$(2): expected $(3)"; exit 1; }; echo "$(2): $(3) as expected"

simulation-cases:
	mkdir -p $(CHECKS)/cases
	@export SIMULATE='$(SIMULATE_NETLIST)'; \
	$(call expect,scan_shift.py --top scan_case --work $(CHECKS)/cases/scan_good --models $(CELL_MODELS) \
	  -- $(CASES)/scan_good.v,scan_good,pass); \
	$(call expect,scan_shift.py --top scan_case --work $(CHECKS)/cases/scan_broken_link --models $(CELL_MODELS) \
	  -- $(CASES)/scan_broken_link.v,scan_broken_link,fail,chain 1: net chain1_q1 feeds 0); \
	$(call expect,scan_shift.py --top scan_case --work $(CHECKS)/cases/scan_stuck_flop --models $(CELL_MODELS) \
	  -- $(CASES)/scan_stuck_flop.v,scan_stuck_flop,fail,chain 0: first known output); \
	$(call expect,reset_unknowns.py --top reset_case --work $(CHECKS)/cases/reset_good $(CELL_MODELS) \
	  --netlist $(CASES)/reset_good.v,reset_good,pass); \
	$(call expect,reset_unknowns.py --top reset_case --work $(CHECKS)/cases/reset_unknown_valid $(CELL_MODELS) \
	  --netlist $(CASES)/reset_unknown_valid.v,reset_unknown_valid,fail,out_valid is x)
