# release 2.1: release 2.0's top with a write buffer of two memory pairs and 64 slots a lane, on a
# wider outline, over release 2.0's lanes; its RTL is release 2.0's with a patch of the top's units

DEEP_PATCHES ?= deep/rtl.patch $(AXI_RESET)
DEEP_RTL_FILES = $(foreach file,$(RTL_FILES),$(DEEP_SOURCE)/rtl/$(notdir $(file)))

.PHONY: deep-source

$(BUILD)/deep/source.key: $(HS_SOURCE)/applied FORCE
	$(call key,$(HS_SOURCE)/applied $(DEEP_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv model/*.py)))

$(DEEP_SOURCE)/applied: $(BUILD)/deep/source.key
	rm -rf $(DEEP_SOURCE)
	mkdir -p $(DEEP_SOURCE)
	cp -r $(HS_SOURCE)/rtl $(HS_SOURCE)/tb $(HS_SOURCE)/model $(DEEP_SOURCE)/
	for patch in $(DEEP_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(DEEP_SOURCE) < $$patch || exit 1; \
	done
	touch $@

deep-source: $(DEEP_SOURCE)/applied

function-fbc_top_deep-base function-fbc_top_deep-twolevel: $(DEEP_SOURCE)/applied

# release 2.0's top pins as lists of its final DEF, abstract and GDS, written from a build with
# RELEASE=2.0 and committed, so that release 2.1's tops are compared with them without that build
.PHONY: release-pins-2.0 deep-pin-identity deep-checks

release-pins-2.0:
	test "$(RELEASE)" = 2.0 || { echo "release-pins-2.0: run with RELEASE=2.0"; exit 1; }
	mkdir -p $(RELEASE_PINS)
	for revision in base twolevel; do \
	  for view in $(call release_pin_views,fbc_top); do \
	    $${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	      --write $(RELEASE_PINS)/2.0-fbc_top-$$revision.$${view##*.}.pins $(BUILD)/fbc_top_hs-$$revision/$$view || exit 1; \
	  done; \
	done

# release 2.1's pins as lists of its tops' final DEF, abstract and GDS, written from a build with
# RELEASE=2.1 whose layouts match runs/release_2.1.sha256, and committed
.PHONY: release-pins-2.1

release-pins-2.1:
	test "$(RELEASE)" = 2.1 || { echo "release-pins-2.1: run with RELEASE=2.1"; exit 1; }
	sha256sum --check runs/release_2.1.sha256
	mkdir -p $(RELEASE_PINS)
	for revision in base twolevel; do \
	  for view in $(call release_pin_views,fbc_top); do \
	    $${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	      --write $(RELEASE_PINS)/2.1-fbc_top-$$revision.$${view##*.}.pins $(BUILD)/fbc_top_deep-$$revision/$$view || exit 1; \
	  done; \
	done

# the tops against release 2.0's pins, in each revision: west and south pins in place, east pins in
# their places along the edge, which moved east with the outline; release 2.1.2's also against
# release 2.1's pins, which they keep exactly
deep-pin-identity:
	status=0; \
	for revision in base twolevel; do \
	  for view in $(call release_pin_views,fbc_top); do \
	    $${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt --east-moved \
	      $(RELEASE_PINS)/2.0-fbc_top-$$revision.$${view##*.}.pins $(BUILD)/fbc_top_deep-$$revision/$$view || status=1; \
	    $(if $(AXI_RESET),$${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	      $(RELEASE_PINS)/2.1-fbc_top-$$revision.$${view##*.}.pins $(BUILD)/fbc_top_deep-$$revision/$$view || status=1;) \
	  done; \
	done; \
	exit $$status

define handoff_against_deep
	  if [ $$level = fbc_top ]; then \
	    for revision in base twolevel; do \
	      report=$(HANDOFF)/$$level-$$revision/pin_identity_release_2.0.txt; \
	      for view in $(call release_pin_views,$$level); do \
	        $${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt --east-moved \
	          $(RELEASE_PINS)/2.0-$$level-$$revision.$${view##*.}.pins $(HANDOFF)/$$level-$$revision/$$level.$${view##*.} || status=1; \
	      done > $$report; \
	      cat $$report; \
	      $(if $(AXI_RESET),report=$(HANDOFF)/$$level-$$revision/pin_identity_release_2.1.txt; \
	      for view in $(call release_pin_views,$$level); do \
	        $${PYTHON_EXE:-python3} scripts/pin_identity.py --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	          $(RELEASE_PINS)/2.1-$$level-$$revision.$${view##*.}.pins $(HANDOFF)/$$level-$$revision/$$level.$${view##*.} || status=1; \
	      done > $$report; \
	      cat $$report;) \
	    done; \
	  fi;
endef

# release 2.0 rebuilt and signed off from the files that release 2.1 leaves as they were, and its
# layouts compared with the checksums of run 20's hand-off
.PHONY: signoff-release-2.0
signoff-release-2.0:
	status=0; \
	$(MAKE) --no-print-directory signoff RELEASE=2.0 || status=1; \
	sha256sum --check runs/release_2.0.sha256 || status=1; \
	exit $$status

# release 2.1 and release 2.1.2 rebuilt and signed off, and their layouts compared with the
# checksums of their hand-off; release 2.1's sign-off now also runs the AXI reset bench, which its
# top fails, so its target fails on that bench while its sums still hold
.PHONY: signoff-release-2.1 signoff-release-2.1.2 release-sums-2.1 release-sums-2.1.2
signoff-release-2.1 signoff-release-2.1.2: signoff-release-%:
	status=0; \
	$(MAKE) --no-print-directory signoff RELEASE=$* || status=1; \
	sha256sum --check runs/release_$*.sha256 || status=1; \
	exit $$status

# the final DEF and GDS of each level and revision, as the hand-off manifests list them, under the
# names that the build gives them, with the commit that the manifests name
release-sums-2.1 release-sums-2.1.2: release-sums-%:
	test "$(RELEASE)" = $* || { echo "release-sums-$*: run with RELEASE=$*"; exit 1; }
	commits=$$(for folder in $(HANDOFF)/*-*; do sed -n 2p $$folder/manifest.csv | awk -F, '{ print $$(NF - 2) ($$(NF - 1) == "clean" ? "" : "-modified") }'; done | sort -u); \
	test $$(echo "$$commits" | wc -w) -eq 1 || { echo "release-sums-$*: the manifests name several commits, or a modified work tree: $$commits"; exit 1; }; \
	{ echo "# final DEF and GDS of release $*, from the hand-off manifests of commit $$commits; written by make release-sums-$*, checked by make signoff-release-$*"; \
	  for revision in base twolevel; do \
	    for pair in fbc_lane:fbc_lane_hs fbc_top:fbc_top_deep; do \
	      level=$${pair%%:*}; build=$${pair#*:}; \
	      for view in def gds; do \
	        sum=$$(awk -F, -v file=$$level.$$view '$$1 == file { print $$NF }' $(HANDOFF)/$$level-$$revision/manifest.csv); \
	        test -n "$$sum" || { echo "release-sums-$*: $$level.$$view not in $(HANDOFF)/$$level-$$revision" >&2; exit 1; }; \
	        echo "$$sum  build/$$build-$$revision/final/$$level.$$view"; \
	      done; \
	    done; \
	  done; } > runs/release_$*.sha256.next && mv runs/release_$*.sha256.next runs/release_$*.sha256
	cat runs/release_$*.sha256

# the derivative's own checks of one revision, beside those of release 1.2
deep-checks: vt-share deep-lane-sums deep-lane-budgets deep-tests deep-rtl-equivalence frame-done-long \
  $(if $(AXI_RESET),deep-axi-reset)

# the lanes of release 2.1 are release 2.0's: their DEF, database, netlist, abstract, GDS and
# timing views against the sums of run 20's hand-off
.PHONY: deep-lane-sums
deep-lane-sums:
	sha256sum --check runs/release_2.0_lanes.sha256

# the top's shares of the paths across the lanes' edge on the routed top, against the budgets of
# release 2.0's lanes: the latest at the slow corner, the earliest at the fast one
.PHONY: deep-lane-budgets lane-budget-cases
deep-lane-budgets: lane-budgets
	python3 scripts/lane_budget_check.py --pending tb/pending $(call func_sdc,fbc_lane) $(TOP)/lane_budgets.slow.txt \
	  $(TOP)/lane_budgets.fast.txt

# the check passes a report within the budgets (a routed base top's, its earliest figures made
# positive), and fails one over a budget (release 2.0's twolevel top), one without a row's
# figures, and constraints without budgets
LANE_BUDGET_CASES := tests/cases/lane_budgets
lane-budget-cases:
	python3 scripts/lane_budget_check.py $(LANE_BUDGET_CASES)/lane.sdc $(LANE_BUDGET_CASES)/within.slow.txt \
	  $(LANE_BUDGET_CASES)/within.fast.txt
	python3 scripts/lane_budget_check.py $(LANE_BUDGET_CASES)/lane.sdc $(LANE_BUDGET_CASES)/over.slow.txt \
	  $(LANE_BUDGET_CASES)/within.fast.txt | grep -x 'in_valid  *max  *520.2  *490.0  *-30.2 u_lane3/in_valid  MISS'
	! python3 scripts/lane_budget_check.py $(LANE_BUDGET_CASES)/lane.sdc $(LANE_BUDGET_CASES)/over.slow.txt \
	  $(LANE_BUDGET_CASES)/within.fast.txt > /dev/null
	! python3 scripts/lane_budget_check.py $(LANE_BUDGET_CASES)/lane.sdc $(LANE_BUDGET_CASES)/within.slow.txt \
	  $(LANE_BUDGET_CASES)/early.fast.txt > /dev/null
	python3 scripts/lane_budget_check.py $(LANE_BUDGET_CASES)/lane.sdc $(LANE_BUDGET_CASES)/cut.slow.txt \
	  $(LANE_BUDGET_CASES)/within.fast.txt | grep -F "fault: $(LANE_BUDGET_CASES)/cut.slow.txt: cannot read"
	python3 scripts/lane_budget_check.py $(LANE_BUDGET_CASES)/no_budgets.sdc $(LANE_BUDGET_CASES)/within.slow.txt \
	  $(LANE_BUDGET_CASES)/within.fast.txt | grep -F 'no port budget found'
	python3 scripts/lane_budget_check.py --pending $(LANE_BUDGET_CASES)/pending $(LANE_BUDGET_CASES)/lane.sdc \
	  $(LANE_BUDGET_CASES)/within.slow.txt $(LANE_BUDGET_CASES)/early.fast.txt | grep -x 'lane budgets OPEN: 0 over, 3 over and listed open'
	! python3 scripts/lane_budget_check.py --pending $(LANE_BUDGET_CASES)/pending_short $(LANE_BUDGET_CASES)/lane.sdc \
	  $(LANE_BUDGET_CASES)/within.slow.txt $(LANE_BUDGET_CASES)/early.fast.txt > /dev/null
	@echo "lane-budget-cases: the report within the budgets passed, listed misses were open, and each bad input failed"

# the pin comparison against a wider outline: east pins moved with the edge pass; an east pin off
# its place, a west pin moved, and an outline that is not wider each fail
.PHONY: east-pin-cases
east-pin-cases:
	@status=0; \
	for case in "pins_east_moved.def PASS" "pins_east_wrong.def cw_ready:" "pins_west_moved.def in_ready:" \
	  "pins_east_base.def outline" "pins_east_stripes.def PASS" "pins_stripe_inside.def VDD:" "pins_stripe_moved.def VDD:"; do \
	  set -- $$case; second=$$1; expected=$$2; \
	  report=$$(python3 scripts/pin_identity.py --east-moved tests/cases/checks/pins_east_base.def tests/cases/checks/$$second); \
	  result=$$?; \
	  if [ "$$expected" = PASS ]; then \
	    found=$$(echo "$$report" | grep -x 'pin identity PASS'); test $$result -eq 0; \
	  else \
	    found=$$(echo "$$report" | grep -F "difference: $$expected"); test $$result -eq 1; \
	  fi && [ -n "$$found" ] && echo "$$second: $$found" || { echo "$$second: expected $$expected"; echo "$$report"; status=1; }; \
	done; \
	exit $$status

# release 2.1's top with its slot count set to 32 against release 2.0's top, with the lanes as
# boxes: the patch leaves release 2.0's logic where one pair is built; the copy of the top differs
# from the patched one in that one line
DEEP_EQUIVALENCE := $(BUILD)/deep_equivalence
deep_proof_top = mkdir -p $(2) && \
  sed 's/^  parameter int SLOTS = 64$$/  parameter int SLOTS = 32/' $(1)/rtl/fbc_top.sv > $(2)/fbc_top.sv && \
  test $$(diff $(1)/rtl/fbc_top.sv $(2)/fbc_top.sv | grep -c '^>') -eq 1

# release 2.1.2's AXI valids gated by the registered reset differ from release 2.0's at the edge
# after A, so the proof takes that gate out of a copy of the master, which differs from the patched
# one in those two lines
deep_proof_master = sed -E 's/^  assign axi_(aw|w)valid = (aw|w)_slice_valid & rst_n;$$/  assign axi_\1valid = \2_slice_valid;/' \
  $(1)/rtl/fbc_axi_write_master.sv > $(2)/fbc_axi_write_master.sv && \
  test $$(diff $(1)/rtl/fbc_axi_write_master.sv $(2)/fbc_axi_write_master.sv | grep -c '^>') -eq $(if $(AXI_RESET),2,0)

.PHONY: deep-rtl-equivalence

deep-rtl-equivalence: $(DEEP_EQUIVALENCE)/fbc_top-$(REVISION).done

$(DEEP_EQUIVALENCE)/fbc_top-$(REVISION).done: $(DEEP_SOURCE)/applied $(HS_SOURCE)/applied tools/hs_equivalence.sh
	$(call deep_proof_top,$(DEEP_SOURCE),$(basename $@)-rtl)
	$(call deep_proof_master,$(DEEP_SOURCE),$(basename $@)-rtl)
	EQUIVALENCE_LIBS='$(SLOW_LIBS) $(RAM)' EQUIVALENCE_DEFINES='$(DEFINES)' EQUIVALENCE_THREADS=$(THREADS) \
	  EQUIVALENCE_BLACKBOXES=fbc_lane EQUIVALENCE_ADDED= RTL_RELEASED='$(HS_RTL_FILES)' \
	  RTL_PATCHED='$(filter-out %/fbc_top.sv %/fbc_axi_write_master.sv,$(DEEP_RTL_FILES)) $(addprefix $(basename $@)-rtl/,fbc_top.sv fbc_axi_write_master.sv)' \
	  tools/hs_equivalence.sh fbc_top $(basename $@) > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	cat $(basename $@).log
	touch $@
