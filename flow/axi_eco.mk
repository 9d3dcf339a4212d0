# releases 1.3.1 and 2.0.1: axi_awvalid, axi_wvalid and axi_wlast gated at the ports by the top's
# reset register, made on the spare cells of the routed tops of releases 1.3 and 2.0 with only
# wires and vias changed

AXI_ECO_PATCH := axi_eco/rtl.patch
AXI_ECO_SOURCE := $(BUILD)/axi_eco/source
AXI_ECO_FILES := fbc_axi_write_master.sv
AXI_ECO_BASE_FILES = $(if $(MECO),$(MECO_RTL_FILES),$(TOP_RTL_FILES))
AXI_ECO_RTL_FILES = $(foreach file,$(AXI_ECO_BASE_FILES),$(if $(filter $(notdir $(file)),$(AXI_ECO_FILES)),$(AXI_ECO_SOURCE)/rtl/$(notdir $(file)),$(file)))

# the changed top and the release's routed top that it starts from
AXI_ECO_NAME := fbc_top$(if $(MECO),$(MECO),$(HS))_axi
AXI_TOP := $(BUILD)/$(AXI_ECO_NAME)-$(REVISION)
AXI_RESULTS := $(call results,$(AXI_TOP),fbc_top)
AXI_WORK := $(AXI_TOP)/meco
AXI_START = $(if $(MECO),$(MECO_TOP),$(TOP))
AXI_START_RESULTS = $(if $(MECO),$(MECO_RESULTS),$(TOP_RESULTS))
AXI_START_RELEASE := $(if $(MECO),1.3,2.0)
AXI_SUMS := runs/release_$(AXI_START_RELEASE).sha256
AXI_CHECKS = $(CHECKS)

.PHONY: axi-eco-source

$(BUILD)/axi_eco/source.key: FORCE
	$(call key,$(addprefix rtl/,$(AXI_ECO_FILES)) $(AXI_ECO_PATCH))

$(AXI_ECO_SOURCE)/applied: $(BUILD)/axi_eco/source.key
	rm -rf $(AXI_ECO_SOURCE)
	mkdir -p $(AXI_ECO_SOURCE)/rtl
	cp $(addprefix rtl/,$(AXI_ECO_FILES)) $(AXI_ECO_SOURCE)/rtl/
	patch -p1 --forward --no-backup-if-mismatch -d $(AXI_ECO_SOURCE) < $(AXI_ECO_PATCH)
	touch $@

axi-eco-source: $(AXI_ECO_SOURCE)/applied

function-fbc_top_meco_axi-base function-fbc_top_meco_axi-twolevel: $(AXI_ECO_SOURCE)/applied $(MECO_SOURCE)/applied
function-fbc_top_hs_axi-base function-fbc_top_hs_axi-twolevel: $(AXI_ECO_SOURCE)/applied $(HS_SOURCE)/applied

# the patched top, synthesized as the release's own top is, against the same lane views; the
# sign-off's equivalence compares the changed layout with it
$(AXI_TOP)/synth.key: $(LANE)/views.done $(AXI_ECO_SOURCE)/applied FORCE
	$(call key,$(LANE)/views.done $(AXI_ECO_RTL_FILES) tools/synth.tcl $(TOP_SYNTH_SDC),$(DEFINES))

$(AXI_TOP)/synth/fbc_top.v: $(AXI_TOP)/synth.key
	rm -rf $(AXI_TOP)/synth
	mkdir -p $(AXI_TOP)/synth
	$(SYNTH_SETTINGS) SYNTH_RTL='$(AXI_ECO_RTL_FILES)' SYNTH_SDC=$(TOP_SYNTH_SDC) SYNTH_BLACKBOXES=fbc_lane \
	  SYNTH_MACRO_LIBS='$(RAM) $(LANE)/views/fbc_lane_slow.lib' SYNTH_MACRO_LEFS='$(RAM_LEF) $(LANE)/views/fbc_lane.lef' \
	  $(call synthesize,fbc_top,$(AXI_TOP)/synth)

.PHONY: axi-eco-synth
axi-eco-synth: $(AXI_TOP)/synth/fbc_top.v

# the change on the release's routed top, rebuilt from committed files and held to the released
# sums first: a gate for each port on a spare island, the touched nets routed among the held wires
# of all others, their wiring put into the patched DEF, and the final database, GDS and views
# built from it
AXI_ROUTING_LAYERS := M2-M7
# release 2.0.1 puts the loads of each gate's reset net with at least this setup slack (ps) behind a
# spare buffer within the reach (um) of the net's driver, so that the driver carries the gates and
# little else; release 1.3.1 has no repeater
AXI_REPEATER_SLACK := $(if $(HS),100)
AXI_REPEATER_REACH := 10
AXI_SCRIPTS := axi_eco/change.v axi_eco/change_inverted.v scripts/meco_change.py flow/axi_eco_edit.tcl \
  flow/meco_route.tcl scripts/def_splice.py flow/meco_load.tcl
axi_run = $(call orfs,fbc_top,$(AXI_TOP)) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1) \
  MECO_LEFS='$(abspath $(MECO_LEFS))' MECO_OUT=$(abspath $(AXI_WORK)) $(2) > $(AXI_TOP)/$(1).log 2>&1 || \
  { tail -20 $(AXI_TOP)/$(1).log; exit 1; }

$(AXI_TOP)/start.key: $(LANE)/final/fbc_lane.gds $(AXI_START)/final/fbc_top.gds FORCE
	$(call key,$(LANE)/final/fbc_lane.def $(LANE)/final/fbc_lane.gds $(AXI_START)/final/fbc_top.def \
	  $(AXI_START)/final/fbc_top.gds $(AXI_SUMS))

$(AXI_TOP)/start.checked: $(AXI_TOP)/start.key
	rm -f $@
	grep -E ' build/fbc_(lane[a-z_]*|top[a-z_]*)-$(REVISION)/final/' $(AXI_SUMS) | sed 's| build/| $(BUILD)/|' > $(AXI_TOP)/start.sums
	test $$(wc -l < $(AXI_TOP)/start.sums) -eq 4 || { echo "axi eco: $(AXI_SUMS) lacks release $(AXI_START_RELEASE)'s $(REVISION) layouts"; exit 1; }
	sha256sum --check $(AXI_TOP)/start.sums || { echo "axi eco: release $(AXI_START_RELEASE)'s layouts differ from $(AXI_SUMS)"; exit 1; }
	touch $@

$(AXI_TOP)/eco.key: $(AXI_TOP)/start.checked $(AXI_START)/views.done FORCE
	$(call key,$(AXI_START)/final/fbc_top.def $(AXI_START_RESULTS)/6_final.sdc $(LANE)/views.done \
	  $(AXI_START)/views/fbc_top_slow.spef $(AXI_START)/floorplan.mk $(AXI_START)/floorplan.tcl $(AXI_START)/flow.sdc $(AXI_SCRIPTS) tools/tools.mk flow/common.mk \
	  $(call level_mk,fbc_top),$(AXI_ROUTING_LAYERS) $(AXI_REPEATER_SLACK) $(AXI_REPEATER_REACH))

$(AXI_RESULTS)/5_route.odb: $(AXI_TOP)/eco.key
	rm -rf $(AXI_RESULTS)/5_route.* $(AXI_WORK)
	mkdir -p $(AXI_RESULTS) $(AXI_WORK)
	cp $(AXI_START)/floorplan.mk $(AXI_START)/floorplan.tcl $(AXI_START)/flow.sdc $(AXI_TOP)/
	python3 scripts/meco_change.py axi_eco/change.v --out $(AXI_WORK)/change.tcl
	python3 scripts/meco_change.py axi_eco/change_inverted.v --out $(AXI_WORK)/change_inverted.tcl
	$(call axi_run,axi_eco_edit,MECO_START_DEF=$(abspath $(AXI_START))/final/fbc_top.def \
	  MECO_LIBRARIES='$(abspath $(MECO_LIBRARIES))' MECO_SDC=$(abspath $(AXI_START_RESULTS))/6_final.sdc \
	  MECO_SPEF=$(abspath $(AXI_START))/views/fbc_top_slow.spef \
	  MECO_CHANGE_RESET_N=$(abspath $(AXI_WORK))/change.tcl MECO_CHANGE_RESET=$(abspath $(AXI_WORK))/change_inverted.tcl \
	  $(if $(AXI_REPEATER_SLACK),MECO_REPEATER_SLACK=$(AXI_REPEATER_SLACK) MECO_REPEATER_REACH=$(AXI_REPEATER_REACH)))
	grep '^meco: ' $(AXI_TOP)/axi_eco_edit.log
	$(call axi_run,meco_route,MECO_PATCHED_DEF=$(abspath $(AXI_WORK))/patched.def \
	  MECO_CHANGED_NETS=$(abspath $(AXI_WORK))/changed_nets.txt MECO_ROUTING_LAYERS=$(AXI_ROUTING_LAYERS))
	grep -E 'FLW-097|Number of violations|Total wire length =' $(AXI_TOP)/meco_route.log | tail -4
	python3 scripts/def_splice.py $(AXI_WORK)/patched.def $(AXI_WORK)/routed.def $(AXI_WORK)/changed_nets.txt \
	  --out $(AXI_WORK)/spliced.def
	$(call axi_run,meco_load,MECO_DEF=$(abspath $(AXI_WORK))/spliced.def MECO_ODB=$(abspath $@))
	cp $(AXI_START_RESULTS)/6_final.sdc $(AXI_RESULTS)/5_route.sdc

$(AXI_TOP)/final.key: $(AXI_RESULTS)/5_route.odb FORCE
	$(call key,$< tools/tools.mk flow/common.mk $(call level_mk,fbc_top))

$(AXI_RESULTS)/6_final.odb: $(AXI_TOP)/final.key
	rm -f $(AXI_RESULTS)/6_*
	$(call orfs,fbc_top,$(AXI_TOP)) do-finish > $(AXI_TOP)/final.log 2>&1 || { tail -20 $(AXI_TOP)/final.log; exit 1; }
	$(call stage_report,fbc_top,$(AXI_TOP),6_final,6_final,extracted)
	mkdir -p $(AXI_TOP)/final
	cp $(AXI_TOP)/stages/6_final.def $(AXI_TOP)/final/fbc_top.def

$(eval $(call level_outputs,fbc_top,$(AXI_TOP),$(AXI_RESULTS)))

.PHONY: axi-eco-route axi-eco-final axi-eco-gds axi-eco-views axi-eco-routed-image
axi-eco-route: $(AXI_RESULTS)/5_route.odb
axi-eco-final: $(AXI_RESULTS)/6_final.odb
axi-eco-gds: $(AXI_TOP)/final/fbc_top.gds
axi-eco-views: $(AXI_TOP)/views.done
axi-eco-routed-image: $(AXI_TOP)/routed.png $(AXI_TOP)/routed_small.png

# own checks of the changed top: every chain shifted through the final netlists, the patched RTL's
# reset from an unknown start, flat timing across the levels and the port registers' skew, the nets
# that changed against the change's own list, the spare list with both changes of release 1.3.1,
# and the AXI reset bench on the patched RTL
.PHONY: axi-eco-checks axi-eco-net-changes axi-eco-spares axi-eco-pin-identity

axi-eco-checks: $(AXI_TOP)/views.done $(AXI_ECO_SOURCE)/applied
	status=0; \
	$(MAKE) --no-print-directory scan-shift-lane scan-shift-top SCAN_TOP_NETLIST=$(AXI_TOP)/views/fbc_top.v \
	  SCAN_TOP_READY=$(AXI_TOP)/views.done CHECKS=$(AXI_CHECKS) || status=1; \
	$(MAKE) --no-print-directory reset-check reset-check-lane TOP_RTL_FILES='$(AXI_ECO_RTL_FILES)' CHECKS=$(AXI_CHECKS) || status=1; \
	$(MAKE) --no-print-directory flat-timing port-skew TIMED_TOP=$(AXI_TOP) CHECKS=$(AXI_CHECKS) || status=1; \
	$(MAKE) --no-print-directory axi-eco-net-changes axi-eco-spares || status=1; \
	$(MAKE) --no-print-directory axi-eco-reset AXI_ECO_RESET_REVISIONS=$(REVISION) || status=1; \
	exit $$status

axi-eco-net-changes: $(AXI_TOP)/views.done
	mkdir -p $(AXI_CHECKS)
	python3 scripts/net_changes.py $(AXI_START)/final/fbc_top.def $(AXI_TOP)/final/fbc_top.def --lef $(TECH_LEF) \
	  --expect $(AXI_WORK)/changed_nets.txt --frozen-layers $(MECO_FROZEN_LAYERS) \
	  --write $(AXI_CHECKS)/net_changes-$(REVISION).txt > $(AXI_CHECKS)/net_changes-$(REVISION).log; \
	  status=$$?; grep -v -e '^net changes: changed net' -e '^net changes: added net' $(AXI_CHECKS)/net_changes-$(REVISION).log; \
	  exit $$status

axi-eco-spares: $(AXI_TOP)/views.done
	mkdir -p $(AXI_CHECKS)
	cat $(if $(MECO),$(MECO_WORK)/used_spares.txt) $(AXI_WORK)/used_spares.txt > $(AXI_CHECKS)/used_spares-$(REVISION).txt
	python3 scripts/spare_cells.py $(AXI_TOP)/final/fbc_top.def --lef $(spare_lefs_fbc_top) \
	  --used $(AXI_CHECKS)/used_spares-$(REVISION).txt --csv $(AXI_CHECKS)/spare_cells-fbc_top-$(REVISION).csv

# pins of the changed top in both revisions, and of each against the release's own pin lists
axi-eco-pin-identity:
	status=0; \
	for view in final/fbc_top.def views/fbc_top.lef views/fbc_top.gds; do \
	  $${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(BUILD)/$(AXI_ECO_NAME)-base/$$view $(BUILD)/$(AXI_ECO_NAME)-twolevel/$$view || status=1; \
	  for revision in base twolevel; do \
	    $${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	      $(RELEASE_PINS)/$(AXI_START_RELEASE)-fbc_top-$$revision.$${view##*.}.pins $(BUILD)/$(AXI_ECO_NAME)-$$revision/$$view \
	      || status=1; \
	  done; \
	done; \
	exit $$status

# the AXI reset bench on the patched RTL of the release, at its period, in each revision; the
# release's own RTL, whose valids stay high at A + 1, must fail it
AXI_ECO_RESET_WORK = $(BUILD)/axi_eco_reset/$(AXI_START_RELEASE)
AXI_ECO_RESET_REVISIONS ?= base twolevel
AXI_ECO_SOURCE_TREE = $(if $(MECO),$(MECO_SOURCE),$(HS_SOURCE))
AXI_ECO_PERIOD = $(if $(HS),0.909,1.0)
axi_eco_reset_run = SIMULATE='$(call simulate_bench,$(deep_axi_reset_defines_$(1)))' python3 scripts/deep_axi_reset.py \
  --deep-source $(AXI_ECO_SOURCE_TREE) --work $(2) --tests $(DEEP_AXI_RESET_TESTS) $(3) +period_ns=$(AXI_ECO_PERIOD)

.PHONY: axi-eco-reset axi-eco-reset-cases

axi-eco-reset: $(AXI_ECO_SOURCE_TREE)/applied
	@status=0; \
	$(foreach revision,$(AXI_ECO_RESET_REVISIONS),echo "$(AXI_ECO_SOURCE_TREE) with $(AXI_ECO_PATCH), $(revision)"; \
	  $(call axi_eco_reset_run,$(revision),$(AXI_ECO_RESET_WORK)/$(revision),--patch $(AXI_ECO_PATCH)) || status=1;) \
	if [ $$status -eq 0 ]; then echo "AXI reset of release $(RELEASE) PASS"; else echo "AXI reset of release $(RELEASE) FAIL"; fi; \
	exit $$status

axi_eco_reset_expect = $(call axi_eco_reset_run,$(1),$(AXI_ECO_RESET_WORK)/cases/$(2)-$(1),$(3)) \
  > $(AXI_ECO_RESET_WORK)/cases/$(2)-$(1).log; \
  status=$$?; \
  if [ $(4) = pass ]; then test $$status -eq 0; else test $$status -eq 1 && grep -q -F 'axi_awvalid high at A + 1 of reset' \
    $(AXI_ECO_RESET_WORK)/cases/$(2)-$(1).log; fi || \
  { tail -30 $(AXI_ECO_RESET_WORK)/cases/$(2)-$(1).log; echo "release $(RELEASE), $(2), $(1): expected $(4)"; exit 1; }; \
  echo "release $(RELEASE), $(2), $(1): $$(grep -c 'CHECK FAILED' $(AXI_ECO_RESET_WORK)/cases/$(2)-$(1).log) checks failed, $(4) as expected"

# run once with RELEASE=1.3.1 and once with RELEASE=2.0.1
axi-eco-reset-cases: $(AXI_ECO_SOURCE_TREE)/applied
	@mkdir -p $(AXI_ECO_RESET_WORK)/cases
	@$(foreach revision,base twolevel,$(call axi_eco_reset_expect,$(revision),mended,--patch $(AXI_ECO_PATCH),pass); \
	  $(call axi_eco_reset_expect,$(revision),unmended,,fail);) true

# the release rebuilt and signed off, its layouts checked against its sums
.PHONY: signoff-release-1.3.1 signoff-release-2.0.1 release-sums-1.3.1 release-sums-2.0.1
signoff-release-1.3.1 signoff-release-2.0.1: signoff-release-%:
	status=0; \
	$(MAKE) --no-print-directory signoff RELEASE=$* || status=1; \
	sha256sum --check runs/release_$*.sha256 || status=1; \
	exit $$status

# the final DEF and GDS of each level and revision, as the hand-off manifests list them, under the
# names that the build gives them, with the commit that the manifests name
release-sums-1.3.1 release-sums-2.0.1: release-sums-%:
	test "$(RELEASE)" = $* || { echo "release-sums-$*: run with RELEASE=$*"; exit 1; }
	commits=$$(for folder in $(HANDOFF)/*-*; do sed -n 2p $$folder/manifest.csv | awk -F, '{ print $$(NF - 2) ($$(NF - 1) == "clean" ? "" : "-modified") }'; done | sort -u); \
	test $$(echo "$$commits" | wc -w) -eq 1 || { echo "release-sums-$*: the manifests name several commits, or a modified work tree: $$commits"; exit 1; }; \
	{ echo "# final DEF and GDS of release $*, from the hand-off manifests of commit $$commits; written by make release-sums-$*, checked by make signoff-release-$*"; \
	  for revision in base twolevel; do \
	    for pair in fbc_lane:fbc_lane$(FLAVOUR) fbc_top:$(AXI_ECO_NAME); do \
	      level=$${pair%%:*}; build=$${pair#*:}; \
	      for view in def gds; do \
	        sum=$$(awk -F, -v file=$$level.$$view '$$1 == file { print $$NF }' $(HANDOFF)/$$level-$$revision/manifest.csv); \
	        test -n "$$sum" || { echo "release-sums-$*: $$level.$$view not in $(HANDOFF)/$$level-$$revision" >&2; exit 1; }; \
	        echo "$$sum  build/$$build-$$revision/final/$$level.$$view"; \
	      done; \
	    done; \
	  done; } > runs/release_$*.sha256.next && mv runs/release_$*.sha256.next runs/release_$*.sha256
	cat runs/release_$*.sha256

# the bench cases of each mended release, for CI
.PHONY: axi-eco-reset-cases-1.3.1 axi-eco-reset-cases-2.0.1
axi-eco-reset-cases-1.3.1 axi-eco-reset-cases-2.0.1: axi-eco-reset-cases-%:
	$(MAKE) --no-print-directory axi-eco-reset-cases RELEASE=$*

# the change's nets alone over the east part of the top, for the documents
$(AXI_TOP)/changed_nets.png: $(AXI_RESULTS)/6_final.odb flow/layout_image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(AXI_TOP)/stages/6_final.def IMAGE_FILE=$@ IMAGE_LEFS='$(MACRO_LEFS_fbc_top)' \
	  IMAGE_PIXELS=700 IMAGE_NETS=$(AXI_WORK)/changed_nets.txt IMAGE_AREA='100 0 162 258' QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/layout_image.tcl > $(AXI_TOP)/changed_nets_image.log 2>&1

.PHONY: axi-eco-nets-image
axi-eco-nets-image: $(AXI_TOP)/changed_nets.png
