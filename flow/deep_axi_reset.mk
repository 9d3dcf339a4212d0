# release 2.1.2: the top's AXI write valids in resets that cut a held write or live traffic
# (tests/deep/fbc_deep_axi_reset_tb.sv)

DEEP_AXI_RESET_WORK ?= $(BUILD)/deep_axi_reset
DEEP_AXI_RESET_CASES := tests/cases/deep
DEEP_AXI_RESET_PERIOD := 0.909
DEEP_AXI_RESET_TESTS := directed,sweep

deep_axi_reset_defines_base :=
deep_axi_reset_defines_twolevel := FBC_TWO_LEVEL

# one revision's runs: $(1) revision, $(2) work folder, $(3) options and plusargs
deep_axi_reset_run = SIMULATE='$(call simulate_bench,$(deep_axi_reset_defines_$(1)))' python3 scripts/deep_axi_reset.py \
  --deep-source $(DEEP_SOURCE) --work $(2) --tests $(DEEP_AXI_RESET_TESTS) $(3) +period_ns=$(DEEP_AXI_RESET_PERIOD)

.PHONY: deep-axi-reset deep-axi-reset-cases

deep-axi-reset: $(DEEP_SOURCE)/applied
	@status=0; \
	$(foreach revision,base twolevel,echo "$(DEEP_SOURCE), $(revision)"; \
	  $(call deep_axi_reset_run,$(revision),$(DEEP_AXI_RESET_WORK)/$(revision)) || status=1;) \
	if [ $$status -eq 0 ]; then echo "deep AXI reset PASS"; else echo "deep AXI reset FAIL"; fi; \
	exit $$status

# The unchanged source passes, and the write master of release 2.1, whose valids come straight from
# the register slices and so stay high at A + 1, fails.
deep_axi_reset_expect = $(call deep_axi_reset_run,base,$(DEEP_AXI_RESET_WORK)/cases/$(1),$(2)) > $(DEEP_AXI_RESET_WORK)/cases/$(1).log; \
  status=$$?; \
  if [ $(3) = pass ]; then test $$status -eq 0; else test $$status -eq 1 && grep -q -F '$(4)' $(DEEP_AXI_RESET_WORK)/cases/$(1).log; fi || \
  { tail -30 $(DEEP_AXI_RESET_WORK)/cases/$(1).log; echo "$(1): expected $(3)"; exit 1; }; \
  grep -m 1 -F '$(if $(4),$(4),AXI RESET PASS)' $(DEEP_AXI_RESET_WORK)/cases/$(1).log; echo "$(1): $(3) as expected"

deep-axi-reset-cases: $(DEEP_SOURCE)/applied
	@mkdir -p $(DEEP_AXI_RESET_WORK)/cases
	@$(call deep_axi_reset_expect,unchanged,,pass); \
	$(call deep_axi_reset_expect,axi_reset_unmended,--patch $(DEEP_AXI_RESET_CASES)/axi_reset_unmended.patch,fail,axi_awvalid high at A + 1 of reset)
