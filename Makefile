include tools/tools.mk

BUILD ?= build
REVISION ?= base
THREADS ?= 4

# release 1.2 lays out both levels again for power, with settings, hooks and build folders of its
# own; RELEASE=1.1 builds release 1.0's lanes and top and the ECO top of release 1.1 from files
# that release 1.2 leaves as they were; release 1.3 changes release 1.2's routed top on its spare
# cells, over release 1.2's lanes; release 2.0 is the 1.1 GHz grade, both levels laid out again
# with release 1.2's hooks, from release 1.3's RTL with its timing patch, in folders of its own;
# release 2.1 lays out a wider top with a deeper write buffer over release 2.0's lanes; release
# 2.1.2 lays that top out again with the AXI valids low from the first edge of reset, and is the
# product that a plain make builds; releases 1.3.1 and 2.0.1 gate the same valids on the spare
# cells of the routed tops of releases 1.3 and 2.0
RELEASE ?= 2.1.2
ifneq ($(filter 1.2 1.3 1.3.1 2.0 2.0.1 2.1 2.1.2,$(RELEASE)),)
LP := _lp
else ifneq ($(RELEASE),1.1)
$(error RELEASE is 1.1, 1.2, 1.3, 1.3.1, 2.0, 2.0.1, 2.1 or 2.1.2)
endif
MECO := $(if $(filter 1.3 1.3.1,$(RELEASE)),_meco)
HS := $(if $(filter 2.0 2.0.1 2.1 2.1.2,$(RELEASE)),_hs)
AXI_ECO := $(if $(filter 1.3.1 2.0.1,$(RELEASE)),_axi)
DEEP := $(if $(filter 2.1 2.1.2,$(RELEASE)),_deep)
AXI_RESET := $(if $(filter 2.1.2,$(RELEASE)),deep/axi_reset.patch)
FLAVOUR := $(if $(HS),$(HS),$(LP))

# the top's own settings and folder, which release 2.1 has apart from its lanes'
TOP_FLAVOUR := $(if $(DEEP),$(DEEP),$(FLAVOUR))
flavour_fbc_lane := $(FLAVOUR)
flavour_fbc_top := $(TOP_FLAVOUR)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

ifeq ($(REVISION),twolevel)
DEFINES := FBC_TWO_LEVEL
else ifneq ($(REVISION),base)
$(error REVISION is base or twolevel)
endif

RTL_FILES := rtl/fbc_pkg.sv $(filter-out rtl/fbc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLOW_LIBS := $(foreach flavour,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  SEQ_$(flavour)_SS_nldm_220123.lib INVBUF_$(flavour)_SS_nldm_220122.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  AO_$(flavour)_SS_nldm_211120.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz))
REGFILE := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
REGFILE_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
RAM := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
RAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

LANE := $(BUILD)/fbc_lane$(FLAVOUR)-$(REVISION)
TOP := $(BUILD)/fbc_top$(TOP_FLAVOUR)-$(REVISION)

# release 2.0's RTL: release 1.3's with the grade's timing patch, in a copy (flow/hs.mk)
HS_SOURCE := $(BUILD)/hs/source

# release 2.1's RTL: release 2.0's with the patch of the top's units, in a copy (flow/deep.mk);
# release 2.1.2 adds the patch of the AXI valids
DEEP_SOURCE := $(BUILD)/deep/source

# constraints that the lane is synthesized to: in release 2.0 too release 1.3's, since a netlist
# mapped for 0.909 ns placed the twolevel lane over its 48.0% bound (48.6%, run 17); the layout then
# closes the grade's clock on thresholds
LANE_SYNTH_SDC ?= constraints/fbc_lane.func.sdc
TOP_SYNTH_SDC ?= $(call func_sdc,fbc_top)

# the lane's views that the top reads, its own lane's unless a trial names others
TOP_LANE_VIEWS ?= $(LANE)/views

# function mode constraints of a level: the grade's own in release 2.0; shift is the same in both
func_sdc = constraints/$(1)$(HS).func.sdc
level_mk = flow/$(1).mk $(if $(LP),flow/$(1)$(LP).mk) $(if $(HS),flow/$(1)$(HS).mk) \
  $(if $(and $(DEEP),$(filter fbc_top,$(1))),flow/$(1)$(DEEP).mk)

# the floorplan geometry of a level: release 2.1's top has its own
floorplan_script = $(if $(and $(DEEP),$(filter fbc_top,$(1))),flow/floorplan_deep.py,flow/floorplan.py)
placed_check_script = $(if $(and $(DEEP),$(filter fbc_top,$(1))),scripts/check_placed_deep.py,scripts/check_placed.py)

# hooks of release 1.2 by the stage that reads them
PLACE_HOOKS := $(if $(LP),flow/spare_cells.tcl)
CTS_HOOKS := $(if $(LP),flow/clock_tree_prepare_lp.tcl flow/clock_tree_lp.tcl flow/scan_order.tcl)
RECOVERY_HOOKS := $(if $(LP),flow/power_recovery.tcl)

# levels whose routed layout gets release 1.2's power recovery: both in releases 1.2 and 1.3, none
# in release 2.0, where the stage stopped on its own guard at both levels (flow/fbc_top_hs.mk,
# flow/fbc_lane_hs.mk)
RECOVERY_LEVELS := $(if $(LP),$(if $(HS),,fbc_lane fbc_top))

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-gds lane-views
.PHONY: lane-equivalence lane-image lane-routed-image
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-gds top-equivalence top-image
.PHONY: top-views top-routed-image FORCE

# A key holds the sums of a stage's inputs and its settings and is written only when they
# change, so that a stage is redone for a change of content and not of date. The new sums go to
# a file of the shell's own, since CI's parallel steps can renew one key at the same time.
define key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.next.$$$$; \
	  if cmp -s $@.next.$$$$ $@; then rm $@.next.$$$$; else mv $@.next.$$$$ $@; fi
endef

SYNTH_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=medium \
  SYNTH_DEFINES='$(DEFINES)' SYNTH_RTL='$(RTL_FILES)' SIGNOFF_SDC_DIR=/opt/signoff

# the layout flow of one level: $(1) level, $(2) its build folder
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)$(flavour_$(1)).mk \
  LEVEL_BUILD=$(abspath $(2)) LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)) WORK_HOME=$(abspath $(2))/flow \
  FLOW_VARIANT=$(REVISION) NUM_CORES=$(THREADS) CONSTRAINTS_DIR=$(CURDIR)/constraints \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN*' $(FLOW_TOOL_SETTINGS)
results = $(1)/flow/results/asap7/$(2)/$(REVISION)

# stages after synthesis: $(1) level, $(2) build folder, $(3) flow results folder
define level_stages
$(3)/2_floorplan.odb: $(2)/floorplan.key
	rm -f $(3)/1_* $(3)/2_*
	mkdir -p $(3)
	python3 $(call floorplan_script,$(1)) $(1) $(2)
	cat $(call func_sdc,$(1)) flow/scan_free.sdc > $(2)/flow.sdc
	cp $(2)/synth/$(1).v $(3)/1_2_yosys.v
	cp $(2)/flow.sdc $(3)/1_2_yosys.sdc
	$$(call orfs,$(1),$(2)) do-1_synth do-floorplan

$(2)/place.key: $(3)/2_floorplan.odb FORCE
	$$(call key,$$< $(3)/2_floorplan.sdc flow/scan_stitch.tcl $(PLACE_HOOKS))

$(3)/3_place.odb: $(2)/place.key
	rm -f $(3)/3_*
	$$(call orfs,$(1),$(2)) do-place

$(2)/checked.key: $(3)/3_place.odb FORCE
	$$(call key,$$< flow/check_placed.tcl scripts/check_placed.py flow/floorplan.py $(call func_sdc,$(1)) \
	  constraints/$(1).shift.sdc signoff/$(1).toml \
	  $(if $(and $(DEEP),$(filter fbc_top,$(1))),scripts/check_placed_deep.py flow/floorplan_deep.py signoff/fbc_top_deep.toml))

# the placed design against its constraints in each mode, its floorplan and its supplies
$(2)/checked: $(2)/checked.key
	rm -f $$@
	for check in shift:constraints/$(1).shift.sdc func:$(call func_sdc,$(1)); do \
	  mode=$$$${check%%:*}; \
	  $$(call orfs,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_$$$$mode \
	    MODE=$$$$mode PLACED_CONSTRAINTS=$(CURDIR)/$$$${check#*:} PLACED_OUT=$(abspath $(2))/placed \
	    > $(2)/check_$$$$mode.log 2>&1 || exit 1; \
	  ! sed -n '/^constraints .*: begin/,/^constraints .*: end/p' $(2)/check_$$$$mode.log | grep 'not found' || exit 1; \
	done
	openroad -python -exit $(call placed_check_script,$(1)) $(1) $(2)/placed/$(1).def $(CELL_LEFS) $$(MACRO_LEFS_$(1)) \
	  > $(2)/check_floorplan.log 2>&1 || { tail $(2)/check_floorplan.log; exit 1; }
	touch $$@

$(2)/image.png: $(2)/checked flow/layout_image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(2)/placed/$(1).def IMAGE_FILE=$$@ IMAGE_LEFS='$$(MACRO_LEFS_$(1))' \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/layout_image.tcl > $(2)/image.log 2>&1

# clock tree, global and detailed routing with antenna repair, filler cells and the final
# database; each stage leaves its database, a DEF and its figures in stages/
$(2)/cts.key: $(3)/3_place.odb FORCE
	$$(call key,$$< $(2)/flow.sdc flow/clock_tree_prepare.tcl flow/clock_tree.tcl tools/tools.mk flow/common.mk \
	  $(call level_mk,$(1)) $(CTS_HOOKS) $(if $(and $(DEEP),$(filter fbc_top,$(1))),flow/clock_tree_prepare_deep.tcl))

$(3)/4_cts.odb: $(2)/cts.key
	rm -f $(3)/4_*
	$$(call orfs,$(1),$(2)) do-cts > $(2)/cts.log 2>&1 || { tail -20 $(2)/cts.log; exit 1; }
	$$(call stage_report,$(1),$(2),4_cts,4_cts,placement)

$(2)/grt.key: $(3)/4_cts.odb FORCE
	$$(call key,$$< tools/tools.mk flow/common.mk $(call level_mk,$(1)))

$(3)/5_1_grt.odb: $(2)/grt.key
	rm -f $(3)/5_1_*
	$$(call orfs,$(1),$(2)) do-5_1_grt > $(2)/grt.log 2>&1 || { tail -20 $(2)/grt.log; exit 1; }
	$$(call stage_report,$(1),$(2),5_1_grt,5_1_grt,global_routing)

$(2)/route.key: $(3)/5_1_grt.odb FORCE
	$$(call key,$$< tools/tools.mk flow/common.mk $(call level_mk,$(1)))

$(3)/5_2_route.odb: $(2)/route.key
	rm -f $(3)/5_2_*
	$$(call orfs,$(1),$(2)) do-5_2_route > $(2)/route.log 2>&1 || { tail -20 $(2)/route.log; exit 1; }
	$$(call stage_report,$(1),$(2),5_2_route,5_1_grt,extracted)

# release 1.2: sizes and thresholds recovered on the routed layout, the changed nets routed
# again, and filler cells placed, as a stage of its own
$(2)/recovery.key: $(3)/5_2_route.odb FORCE
	$$(call key,$$< tools/tools.mk flow/common.mk $(call level_mk,$(1)) $(RECOVERY_HOOKS))

$(3)/5_3_fillcell.odb: $(2)/recovery.key
	rm -f $(3)/5_3_*
	$$(call orfs,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/flow/power_recovery.tcl RUN_LOG_NAME_STEM=5_3_recovery \
	  > $(2)/recovery.log 2>&1 || { tail -20 $(2)/recovery.log; exit 1; }
	$$(call stage_report,$(1),$(2),5_3_fillcell,5_1_grt,extracted)

$(2)/final.key: $(3)/$(if $(filter $(1),$(RECOVERY_LEVELS)),5_3_fillcell,5_2_route).odb FORCE
	$$(call key,$$< tools/tools.mk flow/common.mk $(call level_mk,$(1)))

$(3)/6_final.odb: $(2)/final.key
	rm -f $(if $(filter $(1),$(RECOVERY_LEVELS)),,$(3)/5_3_*) $(3)/5_route.* $(3)/6_*
	$$(call orfs,$(1),$(2)) $(if $(filter $(1),$(RECOVERY_LEVELS)),,do-5_3_fillcell) do-5_route do-5_route.sdc do-finish > $(2)/final.log 2>&1 || \
	  { tail -20 $(2)/final.log; exit 1; }
	$$(call stage_report,$(1),$(2),6_final,6_final,extracted)
	mkdir -p $(2)/final
	cp $(2)/stages/6_final.def $(2)/final/$(1).def
endef

# GDS, pictures and hand-off views of a final database: $(1) level, $(2) build folder, $(3) flow results folder
define level_outputs
# the flow writes pins on the pin datatype only: the drawing layer gets a copy, so that wires
# of the level above meet metal at the pins
$(2)/gds.key: $(3)/6_final.odb FORCE
	$$(call key,$$< flow/gds_pins.py tools/tools.mk flow/common.mk flow/$(1).mk)

$(2)/final/$(1).gds: $(2)/gds.key
	rm -f $(3)/6_1_merged.gds $(3)/6_final.gds
	$$(call orfs,$(1),$(2)) do-gds > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }
	mkdir -p $(2)/final
	klayout -zz -rd gds_in=$(3)/6_final.gds -rd gds_out=$$@ -r flow/gds_pins.py >> $(2)/gds.log 2>&1

$(2)/routed.png: $(3)/6_final.odb flow/layout_image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(2)/stages/6_final.def IMAGE_FILE=$$@ IMAGE_LEFS='$$(MACRO_LEFS_$(1))' \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/layout_image.tcl > $(2)/routed_image.log 2>&1

# the same, small enough for the documents
$(2)/routed_small.png: $(3)/6_final.odb flow/layout_image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(2)/stages/6_final.def IMAGE_FILE=$$@ IMAGE_LEFS='$$(MACRO_LEFS_$(1))' \
	  IMAGE_PIXELS=480 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/layout_image.tcl \
	  > $(2)/routed_small_image.log 2>&1

# hand-off views of the routed level: abstract, netlist, and timing model and parasitics at each
# corner, one corner a session; the GDS with pins on the drawing layers, and the constraints
$(2)/views.key: $(3)/6_final.odb $(2)/final/$(1).gds FORCE
	$$(call key,$(3)/6_final.odb $(2)/final/$(1).gds $(2)/flow.sdc flow/views.tcl $(call func_sdc,$(1)) \
	  constraints/$(1).shift.sdc)

$(2)/views.done: $(2)/views.key
	rm -rf $(2)/views
	for corner in slow typical fast; do \
	  $$(call orfs,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$$$corner \
	    VIEW_CORNER=$$$$corner > $(2)/views_$$$$corner.log 2>&1 || { tail -20 $(2)/views_$$$$corner.log; exit 1; }; \
	done
	cp $(2)/final/$(1).gds $(2)/views/$(1).gds
	cp $(3)/6_final.v $(2)/views/$(1).v
	cp $(call func_sdc,$(1)) $(2)/views/$(1).func.sdc
	cp constraints/$(1).shift.sdc $(2)/views/
	cd $(2)/views && sha256sum $(1).lef $(1).gds $(1).v $(1).*.sdc \
	  $(foreach corner,slow typical fast,$(1)_$(corner).lib $(1)_$(corner).spef) > ../views.done
endef

# figures and DEF of a stage: $(1) level, $(2) build folder, $(3) stage, $(4) its constraints, $(5) parasitics
stage_report = $(call orfs,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=report_$(3) \
  STAGE=$(3) STAGE_SDC=$(4) STAGE_PARASITICS=$(5) > $(2)/report_$(3).log 2>&1 || { tail -20 $(2)/report_$(3).log; exit 1; } \
  $(if $(HS),$(foreach corner,slow fast,; $(call stage_timing,$(1),$(2),$(3),$(5),$(corner))))

# release 2.0: the stage's DEF timed at each corner in a session of its own, in the timer that the
# sign-off runs, so that the port budgets count from the same reference register as there
stage_timing_libraries = $(TIMING_LIBRARIES_$(2)) $(if $(filter fbc_top,$(1)),$(TOP_LANE_VIEWS)/fbc_lane_$(2).lib)
stage_timing = $(MAKE) --no-print-directory -s $(MENDED_SEQUENTIAL) && \
  SESSION_DEF=$(2)/stages/$(3).def SESSION_LEFS='$(CELL_LEFS) $(MACRO_LEFS_$(1))' \
  SESSION_LIBS='$(call stage_timing_libraries,$(1),$(5))' SESSION_SDC=$(call func_sdc,$(1)) \
  SESSION_PARASITICS=$(if $(filter extracted,$(4)),extracted,placement) SESSION_SPEF=$(2)/stages/$(3).signoff_$(5).spef \
  PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  STAGE_TIMING_CORNER=$(5) STAGE_TIMING_OUT=$(2)/stages/$(3).signoff_$(5) \
  openroad -no_splash -no_init -threads $(THREADS) -exit flow/stage_timing.tcl > $(2)/timing_$(3)_$(5).log 2>&1 || \
  { tail -20 $(2)/timing_$(3)_$(5).log; exit 1; }

# lane

LANE_RESULTS := $(call results,$(LANE),fbc_lane)
MACRO_LEFS_fbc_lane := $(REGFILE_LEF)

lane-synth: $(LANE)/synth/fbc_lane.v
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE)/checked
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-grt: $(LANE_RESULTS)/5_1_grt.odb
lane-route: $(LANE_RESULTS)/5_2_route.odb
lane-final: $(LANE_RESULTS)/6_final.odb
lane-gds: $(LANE)/final/fbc_lane.gds
lane-views: $(LANE)/views.done
lane-equivalence: $(LANE)/equivalence.done
lane-image: $(LANE)/image.png
lane-routed-image: $(LANE)/routed.png $(LANE)/routed_small.png

$(LANE)/synth.key: $(if $(LP),$(BUILD)/lp/source/applied) $(if $(HS),$(HS_SOURCE)/applied) FORCE
	$(call key,$(LEVEL_RTL_FILES) tools/synth.tcl $(LANE_SYNTH_SDC),$(DEFINES))

$(LANE)/synth/fbc_lane.v: $(LANE)/synth.key
	rm -rf $(LANE)/synth
	mkdir -p $(LANE)/synth
	$(SYNTH_SETTINGS) SYNTH_RTL='$(LEVEL_RTL_FILES)' SYNTH_SDC=$(LANE_SYNTH_SDC) SYNTH_BLACKBOXES='' \
	  SYNTH_MACRO_LIBS='$(REGFILE)' SYNTH_MACRO_LEFS='$(REGFILE_LEF)' \
	  $(call synthesize,fbc_lane,$(LANE)/synth)

$(LANE)/floorplan.key: $(LANE)/synth/fbc_lane.v FORCE
	$(call key,$< tools/tools.mk tools/layout_setup.tcl flow/floorplan.py flow/common.mk $(call level_mk,fbc_lane) \
	  flow/fbc_lane.floorplan.tcl flow/pin_slots.tcl \
	  flow/fbc_lane.pins.tcl $(if $(HS),flow/fbc_lane$(HS).pins.tcl) flow/scan_swap.tcl flow/fbc_lane.pdn.tcl \
	  $(call func_sdc,fbc_lane) flow/scan_free.sdc)

$(eval $(call level_stages,fbc_lane,$(LANE),$(LANE_RESULTS)))
$(eval $(call level_outputs,fbc_lane,$(LANE),$(LANE_RESULTS)))

$(LANE)/equivalence.key: $(LANE)/checked FORCE
	$(call key,$(LANE)/placed/fbc_lane.v $(LEVEL_RTL_FILES) tools/equivalence.sh,$(DEFINES))

$(LANE)/equivalence.done: $(LANE)/equivalence.key
	EQUIVALENCE_RTL='$(LEVEL_RTL_FILES)' EQUIVALENCE_DEFINES='$(DEFINES)' EQUIVALENCE_THREADS=$(THREADS) \
	  EQUIVALENCE_LIBS='$(SLOW_LIBS) $(REGFILE)' EQUIVALENCE_HINTS=$(LANE)/synth/stages \
	  $(call equivalence,fbc_lane,$(LANE)/equivalence,$(LANE)/placed/fbc_lane.v) > $(LANE)/equivalence.log 2>&1
	touch $@

# top, with four copies of the lane's views

TOP_RESULTS := $(call results,$(TOP),fbc_top)
MACRO_LEFS_fbc_top := $(RAM_LEF) $(TOP_LANE_VIEWS)/fbc_lane.lef

top-synth: $(TOP)/synth/fbc_top.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP)/checked
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_2_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP)/final/fbc_top.gds
top-views: $(TOP)/views.done
top-equivalence: $(TOP)/equivalence.done
top-image: $(TOP)/image.png
top-routed-image: $(TOP)/routed.png $(TOP)/routed_small.png

$(TOP)/synth.key: $(TOP_LANE_VIEWS).done $(if $(LP),$(BUILD)/lp/source/applied) $(if $(HS),$(HS_SOURCE)/applied) \
  $(if $(DEEP),$(DEEP_SOURCE)/applied) FORCE
	$(call key,$< $(TOP_RTL_FILES) tools/synth.tcl $(TOP_SYNTH_SDC),$(DEFINES))

$(TOP)/synth/fbc_top.v: $(TOP)/synth.key
	rm -rf $(TOP)/synth
	mkdir -p $(TOP)/synth
	$(SYNTH_SETTINGS) SYNTH_RTL='$(TOP_RTL_FILES)' SYNTH_SDC=$(TOP_SYNTH_SDC) SYNTH_BLACKBOXES=fbc_lane \
	  SYNTH_MACRO_LIBS='$(RAM) $(TOP_LANE_VIEWS)/fbc_lane_slow.lib' SYNTH_MACRO_LEFS='$(RAM_LEF) $(TOP_LANE_VIEWS)/fbc_lane.lef' \
	  $(call synthesize,fbc_top,$(TOP)/synth)

$(TOP)/floorplan.key: $(TOP)/synth/fbc_top.v FORCE
	$(call key,$< $(TOP_LANE_VIEWS).done tools/tools.mk tools/layout_setup.tcl flow/floorplan.py flow/common.mk \
	  $(if $(DEEP),flow/floorplan_deep.py) \
	  $(call level_mk,fbc_top) flow/fbc_top.floorplan.tcl \
	  flow/pin_slots.tcl flow/fbc_top.pins.tcl flow/scan_swap.tcl flow/fbc_top.pdn.tcl $(call func_sdc,fbc_top) \
	  flow/scan_free.sdc)

$(eval $(call level_stages,fbc_top,$(TOP),$(TOP_RESULTS)))
$(eval $(call level_outputs,fbc_top,$(TOP),$(TOP_RESULTS)))

$(TOP)/equivalence.key: $(TOP)/checked FORCE
	$(call key,$(TOP)/placed/fbc_top.v $(TOP_LANE_VIEWS).done $(TOP_RTL_FILES) tools/equivalence.sh,$(DEFINES))

$(TOP)/equivalence.done: $(TOP)/equivalence.key
	EQUIVALENCE_RTL='$(TOP_RTL_FILES)' EQUIVALENCE_DEFINES='$(DEFINES)' EQUIVALENCE_THREADS=$(THREADS) \
	  EQUIVALENCE_LIBS='$(SLOW_LIBS) $(RAM) $(TOP_LANE_VIEWS)/fbc_lane_slow.lib' EQUIVALENCE_HINTS=$(TOP)/synth/stages \
	  $(call equivalence,fbc_top,$(TOP)/equivalence,$(TOP)/placed/fbc_top.v) > $(TOP)/equivalence.log 2>&1
	touch $@

include flow/eco.mk

# release 1.2's RTL: release 1.1's, the ECO's patch included, with the power patch, in a copy;
# the top of release 1.2 is laid out from it with the error clear, not changed by the ECO
LP_PATCHES := lp/rtl.patch
LP_SOURCE := $(BUILD)/lp/source
LP_CHANGED := $(ECO_TOP_FILES) fbc_ram_64x64_1r1w.sv fbc_tile_fifo.sv fbc_ram_256x128.sv fbc_write_buffer.sv
LP_RTL_FILES = $(foreach file,$(RTL_FILES),$(if $(filter $(notdir $(file)),$(LP_CHANGED)),$(LP_SOURCE)/rtl/$(notdir $(file)),$(file)))
LEVEL_RTL_FILES = $(if $(HS),$(HS_RTL_FILES),$(if $(LP),$(LP_RTL_FILES),$(RTL_FILES)))
TOP_RTL_FILES = $(if $(DEEP),$(DEEP_RTL_FILES),$(LEVEL_RTL_FILES))

.PHONY: lp-source

$(BUILD)/lp/source.key: $(ECO_SOURCE)/applied FORCE
	$(call key,$(ECO_SOURCE)/applied $(ECO_PATCHES) $(LP_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv model/*.py)))

$(LP_SOURCE)/applied: $(BUILD)/lp/source.key
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(LP_SOURCE)/
	for patch in $(LP_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(LP_SOURCE) < $$patch || exit 1; \
	done
	touch $@

lp-source: $(LP_SOURCE)/applied

include flow/meco.mk
include flow/hs.mk
include flow/hs_stall.mk
include flow/hs_equivalence.mk
include flow/deep.mk
include flow/deep_tests.mk
include flow/deep_reserve.mk
include flow/deep_axi_reset.mk
include flow/axi_eco.mk
include flow/frame_done.mk

# release 1.2's RTL against release 1.1's: every register, output and memory pin of each level
# (the memories' clock pins, which the patch gates, compared at the clock they are gated from), and
# each patched memory wrapper with its memory model against the released one, by a formal proof
RTL_EQUIVALENCE := $(BUILD)/rtl_equivalence
rtl_equivalence_libs_fbc_lane := $(SLOW_LIBS) $(REGFILE)
rtl_equivalence_libs_fbc_top := $(SLOW_LIBS) $(RAM)
rtl_equivalence_boxes_fbc_top := fbc_lane
rtl_equivalence_wrapper_fbc_lane := fbc_ram_64x64_1r1w
rtl_equivalence_wrapper_fbc_top := fbc_ram_256x128

.PHONY: rtl-equivalence rtl-equivalence-levels rtl-equivalence-wrappers

rtl-equivalence: rtl-equivalence-levels rtl-equivalence-wrappers
rtl-equivalence-levels: $(RTL_EQUIVALENCE)/fbc_lane-$(REVISION).done $(RTL_EQUIVALENCE)/fbc_top-$(REVISION).done
rtl-equivalence-wrappers: $(RTL_EQUIVALENCE)/fbc_ram_64x64_1r1w.done $(RTL_EQUIVALENCE)/fbc_ram_256x128.done

$(RTL_EQUIVALENCE)/fbc_lane-$(REVISION).done $(RTL_EQUIVALENCE)/fbc_top-$(REVISION).done: \
  $(RTL_EQUIVALENCE)/%-$(REVISION).done: $(LP_SOURCE)/applied
	mkdir -p $(RTL_EQUIVALENCE)
	EQUIVALENCE_LIBS='$(rtl_equivalence_libs_$*)' EQUIVALENCE_DEFINES='$(DEFINES)' EQUIVALENCE_THREADS=$(THREADS) \
	  EQUIVALENCE_BLACKBOXES='$(rtl_equivalence_boxes_$*)' EQUIVALENCE_WRAPPERS=$(rtl_equivalence_wrapper_$*) \
	  RTL_RELEASED='$(ECO_RTL_FILES)' RTL_PATCHED='$(LP_RTL_FILES)' \
	  tools/rtl_equivalence.sh $* $(basename $@) > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	touch $@

$(RTL_EQUIVALENCE)/fbc_ram_64x64_1r1w.done $(RTL_EQUIVALENCE)/fbc_ram_256x128.done: \
  $(RTL_EQUIVALENCE)/%.done: $(LP_SOURCE)/applied scripts/wrapper_equivalence.sh
	scripts/wrapper_equivalence.sh $* $(basename $@) $(ECO_SOURCE) $(LP_SOURCE)
	touch $@

# hand-off views of each level in each revision, in a folder of their own with their sums; in
# release 1.1 the top is the ECO database
HANDOFF := $(BUILD)/handoff$(if $(DEEP),$(DEEP),$(HS))$(AXI_ECO)
HANDOFF_TOP = $(if $(AXI_ECO),$(AXI_TOP),$(if $(MECO),$(MECO_TOP),$(if $(LP),$(TOP),$(ECO))))
HANDOFF_TOP_RESULTS = $(if $(AXI_ECO),$(AXI_RESULTS),$(if $(MECO),$(MECO_RESULTS),$(if $(LP),$(TOP_RESULTS),$(ECO_RESULTS))))
HANDOFF_USED_SPARES = $(if $(MECO),$(MECO_WORK)/used_spares.txt) $(if $(AXI_ECO),$(AXI_WORK)/used_spares.txt)
handoff_files = $(1).gds $(1).lef $(1).v $(1).func.sdc $(1).shift.sdc \
  $(foreach corner,slow typical fast,$(1)_$(corner).lib $(1)_$(corner).spef)

.PHONY: handoff handoff-revision signoff

# both revisions, then the pins of each level compared on the views in their folders
handoff:
	$(MAKE) --no-print-directory handoff-revision REVISION=base
	$(MAKE) --no-print-directory handoff-revision REVISION=twolevel
	status=0; \
	for level in fbc_lane fbc_top; do \
	  report=$(HANDOFF)/$$level-base/pin_identity.txt; \
	  for view in def lef gds; do \
	    $${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	      $(HANDOFF)/$$level-base/$$level.$$view $(HANDOFF)/$$level-twolevel/$$level.$$view || status=1; \
	  done > $$report; \
	  cat $$report; \
	  cp $$report $(HANDOFF)/$$level-twolevel/pin_identity.txt; \
	$(if $(DEEP),$(call handoff_against_deep),$(if $(HS),$(call handoff_against_release,1.3),$(if $(LP),$(call handoff_against_release,1.1),$(call handoff_against_release,1.0)))) \
	$(if $(MECO),$(call handoff_against_release,1.2)) \
	$(if $(AXI_ECO),$(call handoff_against_release,$(AXI_START_RELEASE))) \
	  for revision in base twolevel; do \
	    python3 scripts/manifest.py $(HANDOFF)/$$level-$$revision --level $$level --revision $$revision || status=1; \
	  done; \
	done; \
	exit $$status

# pins of each folder against the release before: release 1.0's top from its build (release 1.1,
# whose lanes are release 1.0's), or release 1.1's pin lists (release 1.2)
handoff_release_pins_1.0 = $(BUILD)/$$level-$$revision/$$view
handoff_release_pins_1.1 = $(RELEASE_PINS)/1.1-$$level-$$revision.$${view\#\#*.}.pins
handoff_release_pins_1.2 = $(BUILD)/$${level}_lp-$$revision/$$view
handoff_release_pins_1.3 = $(RELEASE_PINS)/1.3-$$level-$$revision.$${view\#\#*.}.pins
handoff_release_pins_2.0 = $(RELEASE_PINS)/2.0-$$level-$$revision.$${view\#\#*.}.pins
handoff_release_levels_1.0 = fbc_top
handoff_release_levels_1.1 = fbc_lane fbc_top
handoff_release_levels_1.2 = fbc_top
handoff_release_levels_1.3 = fbc_top
handoff_release_levels_2.0 = fbc_top
define handoff_against_release
	  if echo $(handoff_release_levels_$(1)) | grep -qw $$level; then \
	    for revision in base twolevel; do \
	      report=$(HANDOFF)/$$level-$$revision/pin_identity_release_$(1).txt; \
	      for view in $(call release_pin_views,$$level); do \
	        $${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	          $(handoff_release_pins_$(1)) $(HANDOFF)/$$level-$$revision/$$level.$${view##*.} || status=1; \
	      done > $$report; \
	      cat $$report; \
	    done; \
	  fi;
endef

# the routed database and final DEF beside the views, the constraints resolved for the routed layout,
# and a manifest of the folder; the constraints go in once they time as their source does, and a
# report of that goes with them
handoff-revision: $(LANE)/views.done $(HANDOFF_TOP)/views.done
	rm -rf $(HANDOFF)/fbc_lane-$(REVISION) $(HANDOFF)/fbc_top-$(REVISION) $(HANDOFF_CHECKS)
	mkdir -p $(HANDOFF)/fbc_lane-$(REVISION) $(HANDOFF)/fbc_top-$(REVISION) $(HANDOFF_CHECKS)
	cp $(addprefix $(LANE)/views/,$(filter-out %.sdc,$(call handoff_files,fbc_lane))) $(LANE)/final/fbc_lane.def $(HANDOFF)/fbc_lane-$(REVISION)/
	cp $(LANE_RESULTS)/6_final.odb $(HANDOFF)/fbc_lane-$(REVISION)/fbc_lane.odb
	cp $(addprefix $(HANDOFF_TOP)/views/,$(filter-out %.sdc,$(call handoff_files,fbc_top))) $(HANDOFF_TOP)/final/fbc_top.def \
	  $(HANDOFF)/fbc_top-$(REVISION)/
	cp $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF)/fbc_top-$(REVISION)/fbc_top.odb
	$(MAKE) --no-print-directory -s $(MENDED_SEQUENTIAL)
	status=0; \
	$(foreach level,fbc_lane fbc_top,$(foreach mode,func shift,$(foreach corner,slow fast,$(call handoff_corner,$(level),$(mode),$(corner)) || status=1;))) \
	for level in fbc_lane fbc_top; do \
	  for mode in func shift; do \
	    for session in slow.source slow fast.source fast; do \
	      grep -h -e '^written: ' -e '^difference: ' -e '^fault: ' -e ': worst [a-z]* slack .*; ' $(HANDOFF_CHECKS)/$$level.$$mode.$$session.log; \
	    done; \
	  done > $(HANDOFF_CHECKS)/$$level.txt; \
	  cat $(HANDOFF_CHECKS)/$$level.txt; \
	done; \
	test $$status = 0 || { echo "hand-off constraints: sessions failed, logs in $(HANDOFF_CHECKS)"; exit 1; }
	for level in fbc_lane fbc_top; do \
	  cp $(HANDOFF_CHECKS)/$$level.func.sdc $(HANDOFF_CHECKS)/$$level.shift.sdc $(HANDOFF)/$$level-$(REVISION)/ && \
	  cp $(HANDOFF_CHECKS)/$$level.txt $(HANDOFF)/$$level-$(REVISION)/constraints_check.txt || exit 1; \
	done
	$(if $(MECO)$(AXI_ECO),cat $(HANDOFF_USED_SPARES) > $(HANDOFF_CHECKS)/used_spares.txt)
	$(if $(LP),$(foreach level,fbc_lane fbc_top,python3 scripts/spare_cells.py $(HANDOFF)/$(level)-$(REVISION)/$(level).def \
	  --lef $(spare_lefs_$(level)) --csv $(HANDOFF)/$(level)-$(REVISION)/spare_cells.csv \
	  $(if $(and $(MECO)$(AXI_ECO),$(filter fbc_top,$(level))),--used $(HANDOFF_CHECKS)/used_spares.txt) &&) true)
	python3 scripts/manifest.py $(HANDOFF)/fbc_lane-$(REVISION) --level fbc_lane --revision $(REVISION)
	python3 scripts/manifest.py $(HANDOFF)/fbc_top-$(REVISION) --level fbc_top --revision $(REVISION)

# every level of a revision built to its views and signed off, one run at a time and the lane
# before the top that reads its views, then the own checks of the top, then the ECO of the top and
# its own checks; a failing step leaves the others to run, and the target fails at the end; the
# configurations read build/ by name
SIGNOFF_LEVELS := $(if $(AXI_ECO),fbc_lane$(FLAVOUR) $(AXI_ECO_NAME),$(if $(DEEP),fbc_lane_hs fbc_top_deep,$(if $(HS),fbc_lane_hs fbc_top_hs,$(if $(MECO),fbc_lane_lp fbc_top_meco,$(if $(LP),fbc_lane_lp fbc_top_lp,fbc_lane fbc_top fbc_top_eco)))))
OWN_CHECKS := scan-shift-lane scan-shift-top reset-check reset-check-lane flat-timing port-skew
views_target_fbc_lane := lane-views
views_target_fbc_top := top-views
views_target_fbc_top_eco := eco-views
views_target_fbc_lane_lp := lane-views
views_target_fbc_top_lp := top-views
views_target_fbc_top_meco := meco-views meco-synth
views_target_fbc_lane_hs := lane-views
views_target_fbc_top_hs := top-views
views_target_fbc_top_deep := top-views
views_target_fbc_top_meco_axi := axi-eco-views axi-eco-synth
views_target_fbc_top_hs_axi := axi-eco-views axi-eco-synth
own_checks_fbc_top := $(OWN_CHECKS)
own_checks_fbc_top_eco := eco-checks
own_checks_fbc_top_lp := $(OWN_CHECKS) spare-cells rtl-equivalence-levels
own_checks_fbc_top_meco := meco-checks
own_checks_fbc_top_hs := $(OWN_CHECKS) flat-margin-case spare-cells hs-checks
own_checks_fbc_top_deep := $(OWN_CHECKS) flat-margin-case spare-cells deep-checks
own_checks_fbc_top_meco_axi := axi-eco-checks
own_checks_fbc_top_hs_axi := axi-eco-checks

.PHONY: signoff-revision signoff-base signoff-twolevel

signoff-revision:
	status=0; \
	$(foreach level,$(SIGNOFF_LEVELS),$(call signoff_level,$(level))) \
	exit $$status

# one level: its views built, the whole run, then its own checks; $(1) configuration
signoff_level = if $(MAKE) --no-print-directory $(views_target_$(1)); then \
	  signoff run signoff/$(1).toml -D revision=$(REVISION) -j $(THREADS) --out $(SIGNOFF_OUT)/$(1)-$(REVISION) || status=1; \
	  $(if $(own_checks_$(1)),$(MAKE) --no-print-directory $(own_checks_$(1)) || status=1;) \
	else status=1; fi;

signoff-base signoff-twolevel: signoff-%:
	$(MAKE) --no-print-directory signoff-revision REVISION=$* > $(BUILD)/signoff$(TOP_FLAVOUR)$(AXI_ECO)-$*.log 2>&1 || \
	  { tail -30 $(BUILD)/signoff$(TOP_FLAVOUR)$(AXI_ECO)-$*.log; exit 1; }

# both revisions side by side, each with its log in build/, after the files that they share; the
# two run as jobs of the shell, not of make, because the flow's own make would take its goals in
# parallel under a job server (the floorplan before the netlist it reads)
signoff:
	status=0; \
	$(if $(LP),$(MAKE) --no-print-directory lp-source $(if $(MECO)$(HS),meco-source) $(if $(HS),hs-source) $(if $(DEEP),deep-source) $(if $(AXI_ECO),axi-eco-source) mended-liberty || exit 1;, \
	  $(MAKE) --no-print-directory eco-source mended-liberty || exit 1; \
	  $(MAKE) --no-print-directory mended-liberty CHECKS=$(ECO_CHECKS) || exit 1;) \
	$(MAKE) --no-print-directory signoff-base & base=$$!; \
	$(MAKE) --no-print-directory signoff-twolevel & twolevel=$$!; \
	wait $$base || status=1; \
	wait $$twolevel || status=1; \
	grep -h '^SIGNOFF ' $(BUILD)/signoff$(TOP_FLAVOUR)$(AXI_ECO)-base.log $(BUILD)/signoff$(TOP_FLAVOUR)$(AXI_ECO)-twolevel.log; \
	$(MAKE) --no-print-directory pin-identity $(if $(AXI_ECO),axi-eco-pin-identity axi-eco-reset-cases,$(if $(DEEP),deep-pin-identity,$(if $(HS),hs-pin-identity,$(if $(MECO),meco-pin-identity rt-hold-cases,$(if $(LP),pin-identity-release rtl-equivalence-wrappers,eco-pin-identity))))) \
	  || status=1; \
	exit $$status

# releases 1.0 and 1.1 rebuilt and signed off from the files that release 1.2 left as they were, and
# their layouts compared with the checksums that run 12 recorded
.PHONY: signoff-releases
signoff-releases:
	status=0; \
	$(MAKE) --no-print-directory signoff RELEASE=1.1 || status=1; \
	sha256sum --check runs/release_1.1.sha256 || status=1; \
	exit $$status

# release 1.2 rebuilt and signed off from the files that release 1.3 leaves as they were, and its
# layouts compared with the checksums of run 14's hand-off
.PHONY: signoff-release-1.2
signoff-release-1.2:
	status=0; \
	$(MAKE) --no-print-directory signoff RELEASE=1.2 || status=1; \
	sha256sum --check runs/release_1.2.sha256 || status=1; \
	exit $$status

# release 1.3 rebuilt and signed off from the files that release 2.0 leaves as they were, and its
# layouts compared with the checksums of run 16's hand-off
.PHONY: signoff-release-1.3
signoff-release-1.3:
	status=0; \
	$(MAKE) --no-print-directory signoff RELEASE=1.3 || status=1; \
	sha256sum --check runs/release_1.3.sha256 || status=1; \
	exit $$status

# release 1.2 orders the chains again after the clock tree, so its scan checks read the final
# netlists; its checks keep their own folder
ifneq ($(LP),)
CHECKS ?= $(BUILD)/checks$(TOP_FLAVOUR)$(AXI_ECO)
SCAN_LANE_NETLIST ?= $(LANE)/views/fbc_lane.v
SCAN_LANE_READY ?= $(LANE)/checked $(LANE)/views.done
SCAN_TOP_NETLIST ?= $(TOP)/views/fbc_top.v
SCAN_TOP_READY ?= $(TOP)/checked $(TOP)/views.done
endif

include tools/simulation.mk
include flow/checks.mk

# verification

.PHONY: model-test unit-bench pin-identity pin-identity-cases early-lane early-top signoff-function

model-test:
	python3 -m unittest discover -s model

# the coder's unit bench against the model's vectors, in each revision
UNIT_BENCH := $(BUILD)/unit-bench-$(REVISION)
UNIT_FILES := rtl/fbc_pkg.sv tb/cells/ICGx2_ASAP7_75t_L.sv $(filter-out rtl/fbc_pkg.sv rtl/fbc_lane.sv rtl/fbc_top.sv,$(RTL_FILES)) \
  tb/unit/fbc_coder_tb.sv

unit-bench:
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style $(addprefix +define+,$(DEFINES)) \
	  --top-module fbc_coder_tb --Mdir $(UNIT_BENCH) $(UNIT_FILES) > $(UNIT_BENCH).log 2>&1 || { tail $(UNIT_BENCH).log; exit 1; }
	$(UNIT_BENCH)/Vfbc_coder_tb > $(UNIT_BENCH).run.log 2>&1; grep -E 'passed|BENCH' $(UNIT_BENCH).run.log
	grep -qx 'BENCH PASS' $(UNIT_BENCH).run.log && ! grep -q 'BENCH FAIL' $(UNIT_BENCH).run.log

# pins of the two revisions of each level: the placed and final layouts, and the abstract and GDS
# once written; in releases 1.3, 1.3.1 and 2.0.1 the changed top's pins are compared by
# meco-pin-identity or axi-eco-pin-identity, since the top they start from is then built without
# its placed checks
PIN_IDENTITY_LEVELS := $(if $(MECO)$(AXI_ECO),fbc_lane,fbc_lane fbc_top)

pin-identity:
	status=0; \
	for level in $(PIN_IDENTITY_LEVELS); do \
	  for view in placed/$$level.def final/$$level.def views/$$level.lef views/$$level.gds; do \
	    build=$$(case $$level in fbc_top) echo fbc_top$(TOP_FLAVOUR);; *) echo $${level}$(FLAVOUR);; esac); \
	    if [ $$view = placed/$$level.def ] || [ -e $(BUILD)/$$build-base/$$view ] || [ -e $(BUILD)/$$build-twolevel/$$view ]; then \
	      $${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	        $(BUILD)/$$build-base/$$view $(BUILD)/$$build-twolevel/$$view || status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# release 1.1's pins, as lists of the final DEF, the abstract and the GDS of each level and revision
# (the tops from the ECO), written from a build with RELEASE=1.1 and committed, so that later releases
# are compared with them without that build
RELEASE_PINS := runs/pins
release_pin_views = final/$(1).def views/$(1).lef views/$(1).gds

.PHONY: release-pins pin-identity-release

release-pins:
	test -z "$(LP)" || { echo "release-pins: run with RELEASE=1.1"; exit 1; }
	mkdir -p $(RELEASE_PINS)
	for revision in base twolevel; do \
	  for build in fbc_lane-$$revision fbc_top_eco-$$revision; do \
	    level=$${build%%-*}; level=$${level%_eco}; \
	    for view in $(call release_pin_views,$$level); do \
	      $${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	        --write $(RELEASE_PINS)/1.1-$$level-$$revision.$${view##*.}.pins $(BUILD)/$$build/$$view || exit 1; \
	    done; \
	  done; \
	done

# each level and revision of this release against release 1.1's pins
pin-identity-release:
	status=0; \
	for revision in base twolevel; do \
	  for level in fbc_lane fbc_top; do \
	    for view in $(call release_pin_views,$$level); do \
	      $${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	        $(RELEASE_PINS)/1.1-$$level-$$revision.$${view##*.}.pins $(BUILD)/$${level}$(LP)-$$revision/$$view || status=1; \
	    done; \
	  done; \
	done; \
	exit $$status

# spare cells of this release at each level: their list for the hand-off, and the largest distance
# from a logic cell to an island, which must stay within 20 um
SPARE_LIST = $(CHECKS)/spare_cells-$(1)-$(REVISION).csv
spare_lefs_fbc_lane = $(CELL_LEFS) $(REGFILE_LEF)
spare_lefs_fbc_top = $(CELL_LEFS) $(RAM_LEF) $(LANE)/views/fbc_lane.lef

.PHONY: spare-cells spare-cells-cases hold-buffers hold-buffers-cases clock-gating clock-gating-cases power-table power-table-cases

spare-cells: $(LANE)/views.done $(TOP)/views.done
	mkdir -p $(CHECKS)
	python3 scripts/spare_cells.py $(LANE)/final/fbc_lane.def --lef $(spare_lefs_fbc_lane) --csv $(call SPARE_LIST,fbc_lane)
	python3 scripts/spare_cells.py $(TOP)/final/fbc_top.def --lef $(spare_lefs_fbc_top) --csv $(call SPARE_LIST,fbc_top)

# each bad layout must fail the spare check, and the good one pass
spare-cells-cases:
	python3 scripts/spare_cells.py tests/cases/spares/pass.def --lef $(spare_lefs_fbc_lane)
	for case in 'no_components:no COMPONENTS section' 'no_spares:no spare cell' 'missing_xor2:holds 0 xor2' \
	    'far_logic_cell:u_core_far at' 'resized_flop:is SDFHx2_ASAP7_75t_R, planned' 'moved_gate:is placed, not fixed'; do \
	  name=$${case%%:*}; \
	  report=$$(python3 scripts/spare_cells.py tests/cases/spares/$$name.def --lef $(spare_lefs_fbc_lane)) && \
	    { echo "$$name: passed"; exit 1; }; \
	  echo "$$report" | grep -m 1 -F "$${case#*:}" || { echo "$$name: not failed for its fault"; echo "$$report"; exit 1; }; \
	done
	@echo "spare-cells-cases: each bad layout failed for its fault"

# hold buffers of the final netlists by where they sit
hold-buffers: $(LANE)/views.done $(TOP)/views.done
	python3 scripts/hold_buffers.py $(LANE)/views/fbc_lane.v
	python3 scripts/hold_buffers.py $(TOP)/views/fbc_top.v

# the share of cycles each clock gate is open on the workload, from the sign-off's power run
clock-gating:
	python3 scripts/clock_gating.py $(SIGNOFF_OUT)/fbc_lane$(FLAVOUR)-$(REVISION)/activity/activity.tcl $(LANE)/views/fbc_lane.v
	python3 scripts/clock_gating.py $(SIGNOFF_OUT)/fbc_top$(FLAVOUR)-$(REVISION)/activity/activity.tcl $(TOP)/views/fbc_top.v

clock-gating-cases:
	python3 scripts/clock_gating.py tests/cases/clock_gating/good.tcl tests/cases/clock_gating/gated.v
	for case in garbled no_gate; do \
	  if python3 scripts/clock_gating.py tests/cases/clock_gating/$$case.tcl tests/cases/clock_gating/gated.v; then \
	    echo "$$case: passed"; exit 1; \
	  fi; \
	done
	@echo "clock-gating-cases: each bad input failed"

# power by group and unit from the sign-off's whole runs of this release, each beside the release
# before it where POWER_BEFORE names those runs
power-table:
	python3 scripts/power_table.py $(foreach level,fbc_lane fbc_top,$(SIGNOFF_OUT)/$(level)$(FLAVOUR)-$(REVISION)) \
	  $(if $(POWER_BEFORE),--before $(POWER_BEFORE))

power-table-cases:
	tests/cases/power_table/run_cases.sh

# the hold buffer count on a netlist with one of each kind, and the bad netlists it must refuse
hold-buffers-cases:
	python3 scripts/hold_buffers.py tests/cases/hold_buffers/good.v | diff - tests/cases/hold_buffers/good.expected
	for case in 'no_cells:has no cells' 'unparsed:cannot parse' 'truncated:no module'; do \
	  name=$${case%%:*}; \
	  report=$$(python3 scripts/hold_buffers.py tests/cases/hold_buffers/$$name.v 2>&1) && { echo "$$name: passed"; exit 1; }; \
	  echo "$$report" | grep -m 1 -F "$${case#*:}" || { echo "$$name: not failed for its fault"; echo "$$report"; exit 1; }; \
	done
	@echo "hold-buffers-cases: each bad netlist failed for its fault"

# each pair of cases and what it must give: a pass, or a failure with the difference named
pin-identity-cases:
	@status=0; \
	for case in \
	  "pins_base.def pins_base.def PASS" \
	  "pins_base.def pins_moved.def cw_ready:" \
	  "pins_base.def pins_renamed.def cw_ready only in the first" \
	  "pins_base.lef pins_rerouted.lef PASS" \
	  "pins_base.lef pins_moved.lef cw_ready:" \
	  "pins_base.lef pins_renamed.lef cw_ready only in the first" \
	  "pins_base.gds pins_rerouted.gds PASS" \
	  "pins_base.gds pins_label_moved.gds cw_ready:" \
	  "pins_base.gds pins_shape_moved.gds cw_ready:" \
	  "pins_base.gds pins_renamed.gds cw_ready only in the first"; do \
	  set -- $$case; first=$$1; second=$$2; shift 2; expected="$$*"; \
	  report=$$($${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    tests/cases/checks/$$first tests/cases/checks/$$second); result=$$?; \
	  if [ "$$expected" = PASS ]; then \
	    found=$$(echo "$$report" | grep -x 'pin identity PASS'); test $$result -eq 0; \
	  else \
	    found=$$(echo "$$report" | grep -F "difference: $$expected"); test $$result -eq 1; \
	  fi && [ -n "$$found" ] && echo "$$first against $$second: $$found" || \
	    { echo "$$first against $$second: expected $$expected"; echo "$$report"; status=1; }; \
	done; \
	mkdir -p $(CHECKS)/cases; \
	list=$(CHECKS)/cases/pins_base.pins; \
	python3 scripts/pin_identity.py --write $$list tests/cases/checks/pins_base.def > /dev/null || status=1; \
	python3 scripts/pin_identity.py $$list tests/cases/checks/pins_base.def | grep -x 'pin identity PASS' || status=1; \
	report=$$(python3 scripts/pin_identity.py $$list tests/cases/checks/pins_moved.def); \
	test $$? -eq 1 && echo "$$report" | grep -F 'difference: cw_ready:' || \
	  { echo "pin list against pins_moved.def: expected cw_ready"; echo "$$report"; status=1; }; \
	exit $$status

# sign-off: each run gets a folder of its own, since a run empties its folder
SIGNOFF_OUT := $(BUILD)/signoff
# coverage and mutants on the product's configurations, with every bench that its sign-off counts
FUNCTION_CHECKS_fbc_lane := lock,design,bench
FUNCTION_CHECKS_fbc_top := lock,design,bench
FUNCTION_CHECKS_fbc_top_eco := lock,design,bench
FUNCTION_CHECKS_fbc_lane_lp := lock,design,bench
FUNCTION_CHECKS_fbc_top_lp := lock,design,bench
FUNCTION_CHECKS_fbc_top_meco := lock,design,bench
FUNCTION_CHECKS_fbc_lane_hs := lock,design,bench,coverage,mutants
FUNCTION_CHECKS_fbc_top_hs := lock,design,bench
FUNCTION_CHECKS_fbc_top_deep := lock,design,bench,coverage,mutants
FUNCTION_CHECKS_fbc_top_meco_axi := lock,design,bench
FUNCTION_CHECKS_fbc_top_hs_axi := lock,design,bench
level_of = $(firstword $(subst -, ,$(1)))
revision_of = $(lastword $(subst -, ,$(1)))

function-%:
	signoff run signoff/$(call level_of,$*).toml -D revision=$(call revision_of,$*) \
	  --only $(FUNCTION_CHECKS_$(call level_of,$*)) -j 3 --out $(SIGNOFF_OUT)/function-$*

signoff-function: function-fbc_lane-base function-fbc_lane-twolevel function-fbc_top-base function-fbc_top-twolevel

function-fbc_lane_lp-base function-fbc_lane_lp-twolevel function-fbc_top_lp-base function-fbc_top_lp-twolevel: \
  $(LP_SOURCE)/applied

# constraints and taps of each level before routing: the lane as placed, the top as synthesized
early-lane: $(LANE)/checked
	signoff run signoff/fbc_lane$(FLAVOUR).toml -D revision=$(REVISION) --early $(LANE)/placed/fbc_lane.def -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/early-fbc_lane$(FLAVOUR)-$(REVISION)

early-top: $(TOP)/synth/fbc_top.v
	signoff run signoff/fbc_top$(TOP_FLAVOUR).toml -D revision=$(REVISION) --early $(TOP)/synth/fbc_top.v -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/early-fbc_top$(TOP_FLAVOUR)-$(REVISION)

# continuous integration: every step runs, and the summary counts the ones that failed
CI_STEPS := model-test eco-model-test unit-bench/base unit-bench/twolevel \
  function-fbc_lane-base function-fbc_lane-twolevel function-fbc_top-base function-fbc_top-twolevel \
  function-fbc_top_eco-base function-fbc_top_eco-twolevel \
  function-fbc_lane_lp-base function-fbc_lane_lp-twolevel function-fbc_top_lp-base function-fbc_top_lp-twolevel \
  function-fbc_top_meco-base function-fbc_top_meco-twolevel meco-model-test \
  function-fbc_lane_hs-base function-fbc_lane_hs-twolevel function-fbc_top_hs-base function-fbc_top_hs-twolevel \
  function-fbc_top_deep-base function-fbc_top_deep-twolevel \
  function-fbc_top_meco_axi-base function-fbc_top_meco_axi-twolevel function-fbc_top_hs_axi-base function-fbc_top_hs_axi-twolevel \
  lane-place/base placed-constraint-cases lane-equivalence/base early-lane/base lane-place/twolevel early-lane/twolevel early-top/base \
  reset-check/base reset-check/twolevel simulation-cases pin-identity-cases placed-cases lane-pin-identity \
  spare-cells-cases hold-buffers-cases clock-gating-cases power-table-cases net-changes-cases drc-windows-cases \
  vt-share-cases path-causes-cases stall-cases hs-equivalence-cases east-pin-cases lane-budget-cases deep-cases \
  deep-reserve-cases deep-axi-reset-cases axi-eco-reset-cases-1.3.1 axi-eco-reset-cases-2.0.1 frame-done-long-cases

.PHONY: ci lane-pin-identity

lane-pin-identity:
	python3 scripts/pin_identity.py $(BUILD)/fbc_lane$(FLAVOUR)-base/placed/fbc_lane.def $(BUILD)/fbc_lane$(FLAVOUR)-twolevel/placed/fbc_lane.def

ci:
	@mkdir -p $(BUILD)/ci
	@$(MAKE) --no-print-directory eco-source lp-source meco-source hs-source deep-source axi-eco-source > $(BUILD)/ci/eco-source.log 2>&1 || { cat $(BUILD)/ci/eco-source.log; exit 1; }
	@for step in $(filter function-%,$(CI_STEPS)); do \
	  { $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; echo $$? > $(BUILD)/ci/$$step.status; } & \
	done; \
	passed=0; failed=0; \
	for step in $(filter-out function-%,$(CI_STEPS)); do \
	  target=$${step%%/*}; revision=$${step#*/}; [ "$$revision" = "$$step" ] && revision=base; \
	  log=$(BUILD)/ci/$$(echo $$step | tr / -).log; \
	  if $(MAKE) --no-print-directory $$target REVISION=$$revision > $$log 2>&1; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; tail -20 $$log; \
	  fi; \
	done; \
	wait; \
	for step in $(filter function-%,$(CI_STEPS)); do \
	  grep -E "^(PASS|FAIL|OPEN|ERROR) |^SIGNOFF|figures:|survivor" $(BUILD)/ci/$$step.log; \
	  if [ "$$(cat $(BUILD)/ci/$$step.status)" = 0 ]; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; tail -20 $(BUILD)/ci/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
