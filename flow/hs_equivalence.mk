# release 2.0's RTL against release 1.3's, at each level of the revision. The lane is compared at
# every output but the added rt_frame_start. The top is compared with the lanes as boxes, whose new
# pin stays open in release 1.3's top, and with each rtK_valid reading the tag's decode in place of
# that pin, as release 1.3's did, so that rt_started, which only rtK_valid shows, is compared too.
# What the top's proof takes for granted, that the pin equals the decode whenever rt_valid is high,
# is proved on the coder by induction from a reset, and checked in the bench by the assertion
# frame_start_decode.
HS_EQUIVALENCE := $(BUILD)/hs_equivalence
HS_EQUIVALENCE_CASES := tests/cases/hs_equivalence
hs_equivalence_libs_fbc_lane := $(SLOW_LIBS) $(REGFILE)
hs_equivalence_libs_fbc_top := $(SLOW_LIBS) $(RAM)
hs_equivalence_boxes_fbc_top := fbc_lane
hs_equivalence_added_fbc_lane := rt_frame_start

hs_rtl = $(foreach file,$(RTL_FILES),$(1)/rtl/$(notdir $(file)))

# the RTL that a level's proof reads from source folder $(2), with the top's copy in $(3)
hs_proof_rtl_fbc_lane = $(call hs_rtl,$(2))
hs_proof_rtl_fbc_top = $(filter-out %/fbc_top.sv,$(call hs_rtl,$(2))) $(3)/fbc_top.sv
hs_proof_top = mkdir -p $(2) && \
  sed -E 's/^(  assign rt[0-3]_valid = .*)lane_rt_frame_start\[/\1rt_frame_start[/' $(1)/rtl/fbc_top.sv > $(2)/fbc_top.sv && \
  test $$(diff $(1)/rtl/fbc_top.sv $(2)/fbc_top.sv | grep -c '^>') -eq 4

# one proof: $(1) level, $(2) work folder, $(3) source folder
hs_equivalence = $(if $(filter fbc_top,$(1)),$(call hs_proof_top,$(3),$(2)-rtl) &&) \
  EQUIVALENCE_LIBS='$(hs_equivalence_libs_$(1))' EQUIVALENCE_DEFINES='$(DEFINES)' EQUIVALENCE_THREADS=$(THREADS) \
  EQUIVALENCE_BLACKBOXES='$(hs_equivalence_boxes_$(1))' EQUIVALENCE_ADDED='$(hs_equivalence_added_$(1))' \
  RTL_RELEASED='$(MECO_RTL_FILES)' RTL_PATCHED='$(call hs_proof_rtl_$(1),$(1),$(3),$(2)-rtl)' \
  tools/hs_equivalence.sh $(1) $(2)

.PHONY: hs-rtl-equivalence hs-bench hs-equivalence-cases

hs-rtl-equivalence: $(HS_EQUIVALENCE)/fbc_lane-$(REVISION).done $(HS_EQUIVALENCE)/fbc_top-$(REVISION).done \
  $(HS_EQUIVALENCE)/frame_start-$(REVISION).done

$(HS_EQUIVALENCE)/fbc_lane-$(REVISION).done $(HS_EQUIVALENCE)/fbc_top-$(REVISION).done: \
  $(HS_EQUIVALENCE)/%-$(REVISION).done: $(MECO_SOURCE)/applied $(HS_SOURCE)/applied tools/hs_equivalence.sh
	mkdir -p $(HS_EQUIVALENCE)
	$(call hs_equivalence,$*,$(basename $@),$(HS_SOURCE)) > $(basename $@).log 2>&1 || \
	  { tail -20 $(basename $@).log; exit 1; }
	cat $(basename $@).log
	touch $@

$(HS_EQUIVALENCE)/frame_start-$(REVISION).done: $(HS_SOURCE)/applied scripts/frame_start_proof.sh \
  tests/formal/frame_start_check.sv
	mkdir -p $(HS_EQUIVALENCE)
	scripts/frame_start_proof.sh $(basename $@) $(HS_SOURCE) $(DEFINES)
	touch $@

# the locked bench on the grade's RTL, every run at the grade's period and at release 1.3's
HS_BENCH := $(BUILD)/hs_bench-$(REVISION)
hs_bench_files = $(call hs_rtl,$(1)) $(MACRO_MODELS) $(RTL_CELL_MODELS) \
  $(addprefix $(HS_SOURCE)/tb/,fbc_model_pkg.sv fbc_stimulus_pkg.sv fbc_tb_axi_slave.sv fbc_tb.sv)
hs_bench = SIMULATE='$(call simulate_bench,$(DEFINES))' python3 scripts/bench_runs.py --design $(1) --work $(2) $(3) \
  $(call hs_bench_files,$(4))

hs-bench: $(HS_SOURCE)/applied
	$(call hs_bench,designs/fbc_top_hs-$(REVISION).json,$(HS_BENCH)/grade,,$(HS_SOURCE))
	$(call hs_bench,designs/fbc_top_meco-$(REVISION).json,$(HS_BENCH)/release_1.3,,$(HS_SOURCE))

# bad variants of the grade's RTL: a changed lane output and a changed top register each fail their
# level's proof, and a start-of-frame bit that loads 0 or the beat before fails both the proof on
# the coder and the assertion in the bench
HS_CASES_WORK := $(HS_EQUIVALENCE)/cases-$(REVISION)
hs_variant = rm -rf $(HS_CASES_WORK)/$(1) && mkdir -p $(HS_CASES_WORK)/$(1) && cp -r $(HS_SOURCE)/rtl $(HS_CASES_WORK)/$(1)/ && \
  patch -p1 -s -d $(HS_CASES_WORK)/$(1) < $(HS_EQUIVALENCE_CASES)/$(1).patch

hs_expect_unequal = $(call hs_variant,$(1)) && \
  { $(call hs_equivalence,$(2),$(HS_CASES_WORK)/$(1)/proof,$(HS_CASES_WORK)/$(1)) > $(HS_CASES_WORK)/$(1).log 2>&1; \
    test $$? -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT' $(HS_CASES_WORK)/$(1).log; } && \
  grep -h -m 1 'Found difference' $(HS_CASES_WORK)/$(1).log && echo "$(1): $(2) not equivalent as expected" || \
  { tail -5 $(HS_CASES_WORK)/$(1).log; echo "$(1): expected $(2) not equivalent"; exit 1; }

hs_expect_trace = $(call hs_variant,$(1)) && \
  { scripts/frame_start_proof.sh $(HS_CASES_WORK)/$(1)/proof $(HS_CASES_WORK)/$(1) $(DEFINES) > $(HS_CASES_WORK)/$(1).log 2>&1; \
    test $$? -eq 2 && grep -q 'DONE (FAIL' $(HS_CASES_WORK)/$(1).log; } && \
  grep -h -m 1 'failed assertion' $(HS_CASES_WORK)/$(1).log && echo "$(1): the proof on the coder failed as expected" || \
  { tail -5 $(HS_CASES_WORK)/$(1).log; echo "$(1): expected the proof on the coder to fail"; exit 1; }

hs_expect_assertion = $(call hs_variant,$(1)) && \
  $(call hs_bench,designs/fbc_top_hs-$(REVISION).json,$(HS_CASES_WORK)/$(1)/bench,--only '+test=workload' \
    --expect-assertion frame_start_decode,$(HS_CASES_WORK)/$(1)) > $(HS_CASES_WORK)/$(1).log 2>&1 && \
  grep -h -m 1 'failed .* times' $(HS_CASES_WORK)/$(1).log && echo "$(1): the assertion failed as expected" || \
  { tail -5 $(HS_CASES_WORK)/$(1).log; echo "$(1): expected the assertion to fail"; exit 1; }

hs-equivalence-cases: $(MECO_SOURCE)/applied $(HS_SOURCE)/applied
	@mkdir -p $(HS_CASES_WORK)
	@$(call hs_expect_unequal,stage6_order,fbc_lane)
	@$(call hs_expect_unequal,started_without_valid,fbc_top)
	@$(call hs_expect_trace,frame_start_stuck)
	@$(call hs_expect_assertion,frame_start_stuck)
	@$(call hs_expect_trace,frame_start_late)
	@$(call hs_expect_assertion,frame_start_late)
