# release 1.3: reconstructed tiles held until each quadrant's first start of frame, made on the
# spare cells of release 1.2's routed top with only wires and vias changed

MECO_PATCHES := $(wildcard meco/rtl.patch meco/model.patch meco/bench.patch)
MECO_SOURCE := $(BUILD)/meco/source
MECO_TOP_FILES := fbc_top.sv
MECO_RTL_FILES = $(foreach file,$(LP_RTL_FILES),$(if $(filter $(notdir $(file)),$(MECO_TOP_FILES)),$(MECO_SOURCE)/rtl/$(notdir $(file)),$(file)))

.PHONY: meco-source meco-model-test

$(BUILD)/meco/source.key: $(LP_SOURCE)/applied FORCE
	$(call key,$(LP_SOURCE)/applied $(MECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv model/*.py)))

$(MECO_SOURCE)/applied: $(BUILD)/meco/source.key
	rm -rf $(MECO_SOURCE)
	mkdir -p $(MECO_SOURCE)
	cp -r $(LP_SOURCE)/rtl $(LP_SOURCE)/tb $(LP_SOURCE)/model $(MECO_SOURCE)/
	for patch in $(MECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(MECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

meco-source: $(MECO_SOURCE)/applied

meco-model-test: $(MECO_SOURCE)/applied
	cd $(MECO_SOURCE)/model && python3 -m unittest test_top

function-fbc_top_meco-base function-fbc_top_meco-twolevel: $(MECO_SOURCE)/applied

# the patched top, synthesized as release 1.2's top is, against the same lane views; the
# sign-off's equivalence compares the changed layout with it
MECO_TOP := $(BUILD)/fbc_top_meco-$(REVISION)

$(MECO_TOP)/synth.key: $(LANE)/views.done $(MECO_SOURCE)/applied FORCE
	$(call key,$(LANE)/views.done $(MECO_RTL_FILES) tools/synth.tcl constraints/fbc_top.func.sdc,$(DEFINES))

$(MECO_TOP)/synth/fbc_top.v: $(MECO_TOP)/synth.key
	rm -rf $(MECO_TOP)/synth
	mkdir -p $(MECO_TOP)/synth
	$(SYNTH_SETTINGS) SYNTH_RTL='$(MECO_RTL_FILES)' SYNTH_SDC=constraints/fbc_top.func.sdc SYNTH_BLACKBOXES=fbc_lane \
	  SYNTH_MACRO_LIBS='$(RAM) $(LANE)/views/fbc_lane_slow.lib' SYNTH_MACRO_LEFS='$(RAM_LEF) $(LANE)/views/fbc_lane.lef' \
	  $(call synthesize,fbc_top,$(MECO_TOP)/synth)

.PHONY: meco-synth
meco-synth: $(MECO_TOP)/synth/fbc_top.v

# the change on release 1.2's routed top of the revision, rebuilt from committed files and held to
# the released sums first: the change netlist mapped onto an island a quadrant, the touched nets
# routed among the held wires of all others, their wiring put into the patched DEF, and the final
# database, GDS and views built from it
MECO_RESULTS := $(call results,$(MECO_TOP),fbc_top)
MECO_WORK := $(MECO_TOP)/meco
MECO_SUMS := runs/release_1.2.sha256
MECO_ROUTING_LAYERS := M2-M7
MECO_LEFS = $(CELL_LEFS) $(RAM_LEF) $(LANE)/views/fbc_lane.lef
MECO_LIBRARIES = $(SLOW_LIBS) $(RAM) $(LANE)/views/fbc_lane_slow.lib
MECO_SCRIPTS := meco/change.v scripts/meco_change.py flow/meco_edit.tcl flow/meco_route.tcl scripts/def_splice.py \
  flow/meco_load.tcl
meco_run = $(call orfs,fbc_top,$(MECO_TOP)) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1) \
  MECO_LEFS='$(abspath $(MECO_LEFS))' MECO_OUT=$(abspath $(MECO_WORK)) $(2) > $(MECO_TOP)/$(1).log 2>&1 || \
  { tail -20 $(MECO_TOP)/$(1).log; exit 1; }

$(MECO_TOP)/start.key: $(LANE)/final/fbc_lane.gds $(TOP)/final/fbc_top.gds FORCE
	$(call key,$(LANE)/final/fbc_lane.def $(LANE)/final/fbc_lane.gds $(TOP)/final/fbc_top.def $(TOP)/final/fbc_top.gds \
	  $(MECO_SUMS))

$(MECO_TOP)/start.checked: $(MECO_TOP)/start.key
	rm -f $@
	grep -E ' build/fbc_(lane|top)_lp-$(REVISION)/final/' $(MECO_SUMS) | sed 's| build/| $(BUILD)/|' > $(MECO_TOP)/start.sums
	test $$(wc -l < $(MECO_TOP)/start.sums) -eq 4 || { echo "meco: $(MECO_SUMS) lacks release 1.2's $(REVISION) layouts"; exit 1; }
	sha256sum --check $(MECO_TOP)/start.sums || { echo "meco: release 1.2's layouts differ from $(MECO_SUMS)"; exit 1; }
	touch $@

$(MECO_TOP)/eco.key: $(MECO_TOP)/start.checked $(TOP)/views.done FORCE
	$(call key,$(TOP)/final/fbc_top.def $(TOP_RESULTS)/6_final.sdc $(TOP)/views/fbc_top_slow.spef $(LANE)/views.done \
	  $(TOP)/floorplan.mk $(TOP)/floorplan.tcl $(TOP)/flow.sdc $(MECO_SCRIPTS) tools/tools.mk flow/common.mk \
	  flow/fbc_top.mk flow/fbc_top_lp.mk,$(MECO_ROUTING_LAYERS))

$(MECO_RESULTS)/5_route.odb: $(MECO_TOP)/eco.key
	rm -rf $(MECO_RESULTS)/5_route.* $(MECO_WORK)
	mkdir -p $(MECO_RESULTS) $(MECO_WORK)
	cp $(TOP)/floorplan.mk $(TOP)/floorplan.tcl $(TOP)/flow.sdc $(MECO_TOP)/
	python3 scripts/meco_change.py meco/change.v --out $(MECO_WORK)/change.tcl
	$(call meco_run,meco_edit,MECO_START_DEF=$(abspath $(TOP)/final/fbc_top.def) MECO_CHANGE=$(abspath $(MECO_WORK))/change.tcl \
	  MECO_LIBRARIES='$(abspath $(MECO_LIBRARIES))' MECO_SDC=$(abspath $(TOP_RESULTS))/6_final.sdc \
	  MECO_SPEF=$(abspath $(TOP))/views/fbc_top_slow.spef)
	grep '^meco: ' $(MECO_TOP)/meco_edit.log
	$(call meco_run,meco_route,MECO_PATCHED_DEF=$(abspath $(MECO_WORK))/patched.def \
	  MECO_CHANGED_NETS=$(abspath $(MECO_WORK))/changed_nets.txt MECO_ROUTING_LAYERS=$(MECO_ROUTING_LAYERS))
	grep -E 'FLW-097|Number of violations|Total wire length =' $(MECO_TOP)/meco_route.log | tail -4
	python3 scripts/def_splice.py $(MECO_WORK)/patched.def $(MECO_WORK)/routed.def $(MECO_WORK)/changed_nets.txt \
	  --out $(MECO_WORK)/spliced.def
	$(call meco_run,meco_load,MECO_DEF=$(abspath $(MECO_WORK))/spliced.def MECO_ODB=$(abspath $@))
	cp $(TOP_RESULTS)/6_final.sdc $(MECO_RESULTS)/5_route.sdc

$(MECO_TOP)/final.key: $(MECO_RESULTS)/5_route.odb FORCE
	$(call key,$< tools/tools.mk flow/common.mk flow/fbc_top.mk flow/fbc_top_lp.mk)

$(MECO_RESULTS)/6_final.odb: $(MECO_TOP)/final.key
	rm -f $(MECO_RESULTS)/6_*
	$(call orfs,fbc_top,$(MECO_TOP)) do-finish > $(MECO_TOP)/final.log 2>&1 || { tail -20 $(MECO_TOP)/final.log; exit 1; }
	$(call stage_report,fbc_top,$(MECO_TOP),6_final,6_final,extracted)
	mkdir -p $(MECO_TOP)/final
	cp $(MECO_TOP)/stages/6_final.def $(MECO_TOP)/final/fbc_top.def

$(eval $(call level_outputs,fbc_top,$(MECO_TOP),$(MECO_RESULTS)))

.PHONY: meco-route meco-final meco-gds meco-views meco-routed-image
meco-route: $(MECO_RESULTS)/5_route.odb
meco-final: $(MECO_RESULTS)/6_final.odb
meco-gds: $(MECO_TOP)/final/fbc_top.gds
meco-views: $(MECO_TOP)/views.done
meco-routed-image: $(MECO_TOP)/routed.png $(MECO_TOP)/routed_small.png

# own checks of the changed top: every chain shifted through the final netlists, the patched RTL's
# reset from an unknown start, flat timing across the levels and the port registers' skew with the
# flag flip-flops, the nets that changed against the change's own list, and the spare list
MECO_CHECKS = $(BUILD)/checks-meco
MECO_FROZEN_LAYERS := V7,M8,V8,M9
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: meco-checks meco-net-changes meco-spares meco-pin-identity net-changes-cases meco-drc-windows
.PHONY: drc-windows-cases rt-hold-cases

meco-checks: $(MECO_TOP)/views.done $(MECO_SOURCE)/applied
	status=0; \
	$(MAKE) --no-print-directory scan-shift-lane scan-shift-top SCAN_TOP_NETLIST=$(MECO_TOP)/views/fbc_top.v \
	  SCAN_TOP_READY=$(MECO_TOP)/views.done CHECKS=$(MECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory reset-check reset-check-lane TOP_RTL_FILES='$(MECO_RTL_FILES)' CHECKS=$(MECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory flat-timing port-skew TIMED_TOP=$(MECO_TOP) CHECKS=$(MECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory meco-net-changes meco-spares || status=1; \
	exit $$status

meco-net-changes: $(MECO_TOP)/views.done
	mkdir -p $(MECO_CHECKS)
	python3 scripts/net_changes.py $(TOP)/final/fbc_top.def $(MECO_TOP)/final/fbc_top.def --lef $(TECH_LEF) \
	  --expect $(MECO_WORK)/changed_nets.txt --frozen-layers $(MECO_FROZEN_LAYERS) \
	  --write $(MECO_CHECKS)/net_changes-$(REVISION).txt > $(MECO_CHECKS)/net_changes-$(REVISION).log; \
	  status=$$?; grep -v -e '^net changes: changed net' -e '^net changes: added net' $(MECO_CHECKS)/net_changes-$(REVISION).log; \
	  exit $$status

meco-spares: $(MECO_TOP)/views.done
	mkdir -p $(MECO_CHECKS)
	python3 scripts/spare_cells.py $(MECO_TOP)/final/fbc_top.def --lef $(spare_lefs_fbc_top) --used $(MECO_WORK)/used_spares.txt \
	  --csv $(MECO_CHECKS)/spare_cells-fbc_top-$(REVISION).csv

# pins of the changed top in both revisions, and of each against release 1.2's top
meco-pin-identity:
	status=0; \
	for view in final/fbc_top.def views/fbc_top.lef views/fbc_top.gds; do \
	  $${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(BUILD)/fbc_top_meco-base/$$view $(BUILD)/fbc_top_meco-twolevel/$$view || status=1; \
	  for revision in base twolevel; do \
	    $${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	      $(BUILD)/fbc_top_lp-$$revision/$$view $(BUILD)/fbc_top_meco-$$revision/$$view || status=1; \
	  done; \
	done; \
	exit $$status

# the net check against its cases: the good pairs pass, each bad one fails for its fault
net-changes-cases:
	FLOW_HOME=$(FLOW_HOME) tests/cases/net_changes/run_cases.sh

# the sign-off's DRC windows over the changed nets, from the whole run and any further seeds, each
# seed run in a folder of its own
MECO_DRC_RUNS = $(wildcard $(SIGNOFF_OUT)/fbc_top_meco-$(REVISION) $(SIGNOFF_OUT)/drc-fbc_top_meco-$(REVISION)-seed*)

meco-drc-windows:
	mkdir -p $(MECO_CHECKS)
	$${PYTHON_EXE:-python3} scripts/drc_windows.py --die 162 258 --grid 17 26 \
	  --def $(MECO_TOP)/final/fbc_top.def --nets $(MECO_WORK)/changed_nets.txt \
	  --json $(MECO_CHECKS)/drc_windows-$(REVISION).json $(MECO_DRC_RUNS) > $(MECO_CHECKS)/drc_windows-$(REVISION).txt; \
	  status=$$?; grep -v '^  ' $(MECO_CHECKS)/drc_windows-$(REVISION).txt; exit $$status

drc-windows-cases:
	tests/cases/drc_windows/run_cases.sh

# the release 1.3 bench against variants of the rt hold, each of which must fail a run
rt-hold-cases: $(MECO_SOURCE)/applied
	tests/cases/rt_hold/run_cases.sh

# the change's nets alone over the east part of the top, for the documents
$(MECO_TOP)/changed_nets.png: $(MECO_RESULTS)/6_final.odb flow/layout_image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(MECO_TOP)/stages/6_final.def IMAGE_FILE=$@ IMAGE_LEFS='$(MACRO_LEFS_fbc_top)' \
	  IMAGE_PIXELS=700 IMAGE_NETS=$(MECO_WORK)/changed_nets.txt IMAGE_AREA='100 0 162 258' QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/layout_image.tcl > $(MECO_TOP)/changed_nets_image.log 2>&1

.PHONY: meco-nets-image
meco-nets-image: $(MECO_TOP)/changed_nets.png
