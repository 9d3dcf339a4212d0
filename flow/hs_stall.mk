# release 2.0: a 1 us refresh stall of the memory NoC is 1,100 cycles at 0.909 ns. The bench holds
# awready, wready and the write responses for that long at every phase of the 96-cycle segment
# round, with all four streams at full rate, and checks every tile and segment at each phase.
# Release 1.3's RTL is tested with STALL_SOURCE=$(BUILD)/meco/source.

STALL_SOURCE ?= $(HS_SOURCE)
STALL_WORK = $(BUILD)/stall/$(notdir $(patsubst %/source,%,$(STALL_SOURCE)))
STALL_CASES := tests/cases/stall
STALL_PERIOD := 0.909
STALL_CYCLES := 1100

# Longest qK_ready low run at the worst phase, in cycles. Release 1.3's RTL gives 155 with the
# streams together and 165 with q2 and q3 late by 3 and 6 cycles. The ready of the lane served last
# falls 942 to 952 cycles into the stall, since three of its finished segments still wait in the
# write buffer when it starts, and rises 7 cycles after the stall ends.
STALL_LOW_MIN := 150
STALL_LOW_MAX := 170

# the streams together, as the sustained workload starts them, and the worst arrangement found
STALL_ARRANGEMENTS := together late
stall_offsets_together := +offset1=0 +offset2=0 +offset3=0
stall_offsets_late := +offset1=0 +offset2=3 +offset3=6

stall_defines_base :=
stall_defines_twolevel := FBC_TWO_LEVEL

# one run: $(1) revision, $(2) arrangement, $(3) work folder, $(4) further options and plusargs, which
# come first since a plusarg's first value counts
stall_run = SIMULATE='$(call simulate_bench,$(stall_defines_$(1)))' python3 scripts/stall_test.py \
  --source $(STALL_SOURCE) --work $(3) $(4) $(stall_offsets_$(2)) +period_ns=$(STALL_PERIOD) \
  +stall_cycles=$(STALL_CYCLES) +low_min=$(STALL_LOW_MIN) +low_max=$(STALL_LOW_MAX)

.PHONY: stall-test stall-cases

# both revisions, each arrangement swept over every phase
stall-test: $(STALL_SOURCE)/applied
	@status=0; \
	$(foreach revision,base twolevel,$(foreach arrangement,$(STALL_ARRANGEMENTS), \
	  echo "$(STALL_SOURCE), $(revision), streams $(arrangement)"; \
	  $(call stall_run,$(revision),$(arrangement),$(STALL_WORK)/$(revision)-$(arrangement)) || status=1;)) \
	if [ $$status -eq 0 ]; then echo "stall test PASS"; else echo "stall test FAIL"; fi; \
	exit $$status

# each case with the streams together in the base revision: the good one passes, the bad ones fail
# for their fault
stall_expect = $(call stall_run,base,together,$(STALL_WORK)/cases/$(1),$(2)) > $(STALL_WORK)/cases/$(1).log; \
  status=$$?; \
  if [ $(3) = pass ]; then test $$status -eq 0; else test $$status -eq 1 && grep -q '$(4)' $(STALL_WORK)/cases/$(1).log; fi || \
  { cat $(STALL_WORK)/cases/$(1).log; echo "$(1): expected $(3)"; exit 1; }; \
  grep -m 1 -E '$(if $(4),$(4),STALL PASS)' $(STALL_WORK)/cases/$(1).log; echo "$(1): $(3) as expected"

stall_case_args = $$(cat $(STALL_CASES)/$(1).args)

stall-cases: $(STALL_SOURCE)/applied
	@mkdir -p $(STALL_WORK)/cases
	@$(call stall_expect,worst_phase,$(call stall_case_args,worst_phase),pass); \
	$(call stall_expect,source_ignores_ready,$(call stall_case_args,source_ignores_ready),fail,q1: the source sent [0-9]* beats); \
	$(call stall_expect,fifo_overrun,--patch $(STALL_CASES)/fifo_overrun.patch $(call stall_case_args,worst_phase),fail,rt of component); \
	$(call stall_expect,short_stall,$(call stall_case_args,short_stall),fail,longest qK_ready low run [0-9]* cycles at the worst phase)
