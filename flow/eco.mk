# ECO 1, the error clear: the patched RTL, model and bench in a copy, the patched top synthesized,
# and the routed release 1.0 top of the revision changed by flow/eco.tcl

ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_SOURCE := $(BUILD)/eco/source
ECO_TOP_FILES := fbc_packet_decode.sv fbc_status.sv fbc_top.sv
ECO_RTL_FILES := $(filter-out $(addprefix rtl/,$(ECO_TOP_FILES)),$(RTL_FILES)) $(addprefix $(ECO_SOURCE)/rtl/,$(ECO_TOP_FILES))

.PHONY: eco-source eco-model-test

$(BUILD)/eco/source.key: FORCE
	$(call key,$(ECO_PATCHES) $(sort $(wildcard rtl/*.sv rtl/macro_models/*.sv tb/*.sv tb/*/*.sv model/*.py)))

$(ECO_SOURCE)/applied: $(BUILD)/eco/source.key
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

eco-source: $(ECO_SOURCE)/applied

eco-model-test: $(ECO_SOURCE)/applied
	cd $(ECO_SOURCE)/model && python3 -m unittest test_top

function-fbc_top_eco-base function-fbc_top_eco-twolevel: $(ECO_SOURCE)/applied

# the patched top, synthesized as release 1.0's top is, against the same lane views
ECO := $(BUILD)/fbc_top_eco-$(REVISION)

$(ECO)/synth.key: $(LANE)/views.done $(ECO_SOURCE)/applied FORCE
	$(call key,$(LANE)/views.done $(ECO_RTL_FILES) tools/synth.tcl constraints/fbc_top.func.sdc,$(DEFINES))

$(ECO)/synth/fbc_top.v: $(ECO)/synth.key
	rm -rf $(ECO)/synth
	mkdir -p $(ECO)/synth
	$(SYNTH_SETTINGS) SYNTH_RTL='$(ECO_RTL_FILES)' SYNTH_SDC=constraints/fbc_top.func.sdc SYNTH_BLACKBOXES=fbc_lane \
	  SYNTH_MACRO_LIBS='$(RAM) $(LANE)/views/fbc_lane_slow.lib' SYNTH_MACRO_LEFS='$(RAM_LEF) $(LANE)/views/fbc_lane.lef' \
	  $(call synthesize,fbc_top,$(ECO)/synth)

.PHONY: eco-synth
eco-synth: $(ECO)/synth/fbc_top.v

# the ECO on the routed release 1.0 top: the new register cone copied in from the patched netlist
# and the old one swept, new gates placed among locked cells, touched nets routed again, then
# the final database, GDS and views as for any level
ECO_RESULTS := $(call results,$(ECO),fbc_top)
ECO_PREFIX := eco1_
ECO_CONE_SETTINGS := --top fbc_top --register u_status.sts_error --lef $(LANE)/views/fbc_lane.lef $(RAM_LEF)

$(ECO)/eco.key: $(TOP_RESULTS)/6_final.odb $(ECO)/synth/fbc_top.v FORCE
	$(call key,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(ECO)/synth/fbc_top.v $(LANE)/views.done \
	  $(TOP)/floorplan.mk $(TOP)/floorplan.tcl $(TOP)/flow.sdc flow/eco.tcl scripts/eco_cone.py scripts/netlist.py \
	  tools/tools.mk flow/common.mk flow/fbc_top.mk,$(ECO_PREFIX) $(ECO_CONE_SETTINGS))

$(ECO_RESULTS)/5_route.odb: $(ECO)/eco.key
	rm -rf $(ECO)/flow $(ECO)/stages $(ECO)/final $(ECO)/views $(ECO)/eco
	mkdir -p $(ECO_RESULTS) $(ECO)/eco
	cp $(TOP)/floorplan.mk $(TOP)/floorplan.tcl $(TOP)/flow.sdc $(ECO)/
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_start.sdc
	python3 scripts/eco_cone.py $(ECO)/synth/fbc_top.v $(ECO_CONE_SETTINGS) --out $(ECO)/eco/cone.tcl > $(ECO)/eco/cone.txt
	$(call orfs,fbc_top,$(ECO)) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco ECO_CONE=$(abspath $(ECO))/eco/cone.tcl \
	  ECO_PREFIX=$(ECO_PREFIX) > $(ECO)/eco.log 2>&1 || { tail -20 $(ECO)/eco.log; exit 1; }
	cp $(ECO_RESULTS)/5_0_start.sdc $(ECO_RESULTS)/5_route.sdc
	grep '^eco: ' $(ECO)/eco.log

$(ECO)/final.key: $(ECO_RESULTS)/5_route.odb FORCE
	$(call key,$< tools/tools.mk flow/common.mk flow/fbc_top.mk)

$(ECO_RESULTS)/6_final.odb: $(ECO)/final.key
	rm -f $(ECO_RESULTS)/6_*
	$(call orfs,fbc_top,$(ECO)) do-finish > $(ECO)/final.log 2>&1 || { tail -20 $(ECO)/final.log; exit 1; }
	$(call stage_report,fbc_top,$(ECO),6_final,6_final,extracted)
	mkdir -p $(ECO)/final
	cp $(ECO)/stages/6_final.def $(ECO)/final/fbc_top.def

$(eval $(call level_outputs,fbc_top,$(ECO),$(ECO_RESULTS)))

.PHONY: eco-route eco-final eco-gds eco-views eco-routed-image
eco-route: $(ECO_RESULTS)/5_route.odb
eco-final: $(ECO_RESULTS)/6_final.odb
eco-gds: $(ECO)/final/fbc_top.gds
eco-views: $(ECO)/views.done
eco-routed-image: $(ECO)/routed.png $(ECO)/routed_small.png

# own checks of the ECO top: every chain shifted through its final netlist, the reset of the patched
# RTL from an unknown start, flat timing across the levels and the port registers' skew
ECO_CHECKS = $(BUILD)/checks-eco

.PHONY: eco-checks eco-pin-identity

eco-checks: $(ECO)/views.done $(ECO_SOURCE)/applied
	status=0; \
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(ECO)/views/fbc_top.v SCAN_TOP_READY=$(ECO)/views.done \
	  CHECKS=$(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory reset-check RTL_FILES='$(ECO_RTL_FILES)' CHECKS=$(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory flat-timing port-skew-top TIMED_TOP=$(ECO) CHECKS=$(ECO_CHECKS) || status=1; \
	exit $$status

# pins of the ECO top in both revisions, and of each against the release 1.0 top it came from
eco-pin-identity:
	status=0; \
	for view in final/fbc_top.def views/fbc_top.lef views/fbc_top.gds; do \
	  $${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(BUILD)/fbc_top_eco-base/$$view $(BUILD)/fbc_top_eco-twolevel/$$view || status=1; \
	  for revision in base twolevel; do \
	    $${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	      $(BUILD)/fbc_top-$$revision/$$view $(BUILD)/fbc_top_eco-$$revision/$$view || status=1; \
	  done; \
	done; \
	exit $$status
