# release 2.1: the segments that each lane takes in three long stalls, counted at the top's ports
# against the write buffer's capacity and against the first stall (tests/deep/fbc_deep_reserve_tb.sv)

DEEP_RESERVE_WORK = $(BUILD)/deep_reserve
DEEP_RESERVE_CASES := tests/cases/deep
DEEP_RESERVE_PERIOD := 0.909
DEEP_RESERVE_PHASES := 0,48

deep_reserve_comma := ,
deep_reserve_defines_base :=
deep_reserve_defines_twolevel := FBC_TWO_LEVEL

# one revision's runs: $(1) revision, $(2) work folder, $(3) options and plusargs
deep_reserve_run = SIMULATE='$(call simulate_bench,$(deep_reserve_defines_$(1)))' python3 scripts/deep_reserve.py \
  --deep-source $(DEEP_SOURCE) --work $(2) --phases $(DEEP_RESERVE_PHASES) $(3) +period_ns=$(DEEP_RESERVE_PERIOD)

.PHONY: deep-reserve deep-reserve-cases

deep-reserve: $(DEEP_SOURCE)/applied
	@status=0; \
	$(foreach revision,base twolevel,echo "$(DEEP_SOURCE), $(revision)"; \
	  $(call deep_reserve_run,$(revision),$(DEEP_RESERVE_WORK)/$(revision)) || status=1;) \
	if [ $$status -eq 0 ]; then echo "deep reserve PASS"; else echo "deep reserve FAIL"; fi; \
	exit $$status

# The unchanged source passes, and each mutant of a free list fails with its own message: lane 1's
# pair 1 list with free_mask[25] inverted in its spare flag, and lane 2's pair 0 list, which loses
# the release of its slot 31.
deep_reserve_expect = $(call deep_reserve_run,base,$(DEEP_RESERVE_WORK)/cases/$(1),$(2)) > $(DEEP_RESERVE_WORK)/cases/$(1).log; \
  status=$$?; \
  if [ $(3) = pass ]; then test $$status -eq 0; else test $$status -eq 1 && grep -q '$(4)' $(DEEP_RESERVE_WORK)/cases/$(1).log; fi || \
  { tail -30 $(DEEP_RESERVE_WORK)/cases/$(1).log; echo "$(1): expected $(3)"; exit 1; }; \
  grep -m 1 -E '$(if $(4),$(4),RESERVE PASS)' $(DEEP_RESERVE_WORK)/cases/$(1).log; echo "$(1): $(3) as expected"

deep-reserve-cases: $(DEEP_SOURCE)/applied
	@mkdir -p $(DEEP_RESERVE_WORK)/cases
	@$(call deep_reserve_expect,unchanged,,pass); \
	$(call deep_reserve_expect,reserve_bit25,--patch $(DEEP_RESERVE_CASES)/reserve_bit25.patch,fail,q1_ready did not fall in stall 1: [0-9]* segments taken); \
	$(call deep_reserve_expect,pair0_release31,--patch $(DEEP_RESERVE_CASES)/pair0_release31.patch,fail,q2 took [0-9]* segments in stall 2 before its ready fell$(deep_reserve_comma) capacity [0-9]*)
