# release 2.0: the 1.1 GHz grade, laid out again at both levels from release 1.3's RTL with a patch
# that changes only its timing structure

HS_PATCHES ?= $(wildcard hs/rtl.patch)
HS_RTL_FILES = $(foreach file,$(RTL_FILES),$(HS_SOURCE)/rtl/$(notdir $(file)))

.PHONY: hs-source

$(BUILD)/hs/source.key: $(MECO_SOURCE)/applied FORCE
	$(call key,$(MECO_SOURCE)/applied $(HS_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv model/*.py)))

$(HS_SOURCE)/applied: $(BUILD)/hs/source.key
	rm -rf $(HS_SOURCE)
	mkdir -p $(HS_SOURCE)
	cp -r $(MECO_SOURCE)/rtl $(MECO_SOURCE)/tb $(MECO_SOURCE)/model $(HS_SOURCE)/
	for patch in $(HS_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(HS_SOURCE) < $$patch || exit 1; \
	done
	touch $@

hs-source: $(HS_SOURCE)/applied

function-fbc_lane_hs-base function-fbc_lane_hs-twolevel function-fbc_top_hs-base function-fbc_top_hs-twolevel: \
  $(HS_SOURCE)/applied

# the lanes' share of each path across their edge on the routed top, from which the lane's budgets
# at 0.909 ns are derived (flow/lane_budgets.tcl)
.PHONY: lane-budgets
lane-budgets: $(TOP_RESULTS)/5_2_route.odb $(MENDED_SEQUENTIAL)
	$(foreach corner,slow fast,$(call lane_budget_session,$(corner)) && cat $(TOP)/lane_budgets.$(corner).txt &&) true

lane_budget_session = SESSION_DEF=$(TOP)/stages/5_2_route.def SESSION_LEFS='$(CELL_LEFS) $(MACRO_LEFS_fbc_top)' \
  SESSION_LIBS='$(call stage_timing_libraries,fbc_top,$(1))' SESSION_SDC=$(call func_sdc,fbc_top) \
  SESSION_PARASITICS=extracted SESSION_SPEF=$(TOP)/lane_budgets.$(1).spef PLATFORM_DIR=$(PLATFORM_DIR) \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules LANE_BUDGET_OUT=$(TOP)/lane_budgets.$(1).txt \
  openroad -no_splash -no_init -threads $(THREADS) -exit flow/lane_budgets.tcl > $(TOP)/lane_budgets.$(1).log 2>&1 || \
  { tail -20 $(TOP)/lane_budgets.$(1).log; exit 1; }

# release 1.3's top pins as lists of its final DEF, abstract and GDS, written from a build with
# RELEASE=1.3 and committed, so that the grade's tops are compared with them without that build
.PHONY: release-pins-1.3 hs-pin-identity hs-checks vt-share

release-pins-1.3:
	test "$(RELEASE)" = 1.3 || { echo "release-pins-1.3: run with RELEASE=1.3"; exit 1; }
	mkdir -p $(RELEASE_PINS)
	for revision in base twolevel; do \
	  for view in $(call release_pin_views,fbc_top); do \
	    $${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	      --write $(RELEASE_PINS)/1.3-fbc_top-$$revision.$${view##*.}.pins $(BUILD)/fbc_top_meco-$$revision/$$view || exit 1; \
	  done; \
	done

# the grade's tops against release 1.3's pins, in each revision; the lanes gain a pin, and their
# revisions are compared with each other by pin-identity
hs-pin-identity:
	status=0; \
	for revision in base twolevel; do \
	  for view in $(call release_pin_views,fbc_top); do \
	    $${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	      $(RELEASE_PINS)/1.3-fbc_top-$$revision.$${view##*.}.pins $(BUILD)/fbc_top_hs-$$revision/$$view || status=1; \
	  done; \
	done; \
	exit $$status

# SLVT cells as a share of each final netlist's cells, fill and taps left out
vt-share: $(LANE)/views.done $(TOP)/views.done
	python3 scripts/vt_share.py $(LANE)/final/fbc_lane.def $(TOP)/final/fbc_top.def

# the grade's own checks of one revision, beside those of release 1.2
hs-checks: vt-share hs-rtl-equivalence stall-test

# the share check passes its good layout and fails the bad ones
.PHONY: vt-share-cases
vt-share-cases:
	python3 scripts/vt_share.py tests/cases/vt_share/within.def
	! python3 scripts/vt_share.py tests/cases/vt_share/over.def
	! python3 scripts/vt_share.py tests/cases/vt_share/no_components.def
	python3 scripts/cell_classes.py tests/cases/vt_share/within.def | grep -x 'SLVT %  *25.0'
	! python3 scripts/cell_classes.py tests/cases/vt_share/no_components.def
	@echo "vt-share-cases: the good layout passed and each bad one failed, in both scripts"

# the cause grouping of a known report, and a report cut short that it must refuse
.PHONY: path-causes-cases
path-causes-cases:
	python3 scripts/path_causes.py tests/cases/path_causes/good.txt | diff - tests/cases/path_causes/good.expected
	python3 scripts/path_causes.py tests/cases/path_causes/no_slack.txt 2>&1 | grep -F 'a path without its start, end or slack'
	! python3 scripts/path_causes.py tests/cases/path_causes/no_slack.txt > /dev/null 2>&1
	@echo "path-causes-cases: the known report gave its groups and the cut one failed"
