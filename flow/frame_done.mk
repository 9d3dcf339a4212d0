# release 2.1: one frame of quadrant 1 alone at full rate, long enough to set bit 16 of the status
# unit's count of answered writes in threes, with sts_frame_done[1] checked against the answers

FRAME_DONE_SOURCE ?= $(DEEP_SOURCE)
FRAME_DONE_WORK = $(BUILD)/frame_done
FRAME_DONE_CASES := tests/cases/status
FRAME_DONE_PERIOD := 0.909
# the revision of the sign-off run, or both: FRAME_DONE_REVISIONS='base twolevel'
FRAME_DONE_REVISIONS ?= $(REVISION)

frame_done_defines_base :=
frame_done_defines_twolevel := FBC_TWO_LEVEL

# one run: $(1) revision, $(2) work folder, $(3) further options and plusargs
frame_done_run = SIMULATE='$(call simulate_bench,$(frame_done_defines_$(1)))' python3 scripts/frame_done.py \
  --source $(FRAME_DONE_SOURCE) --work $(2) $(3) +period_ns=$(FRAME_DONE_PERIOD)

.PHONY: frame-done-long frame-done-long-cases

frame-done-long: $(FRAME_DONE_SOURCE)/applied
	@status=0; \
	$(foreach revision,$(FRAME_DONE_REVISIONS), \
	  echo "$(FRAME_DONE_SOURCE), $(revision)"; \
	  start=$$(date +%s); \
	  if $(call frame_done_run,$(revision),$(FRAME_DONE_WORK)/$(revision)); then result=PASS; else result=FAIL; status=1; fi; \
	  echo "frame done long $(revision) $$result in $$(( $$(date +%s) - start )) s";) \
	if [ $$status -eq 0 ]; then echo "frame done long PASS"; else echo "frame done long FAIL"; fi; \
	exit $$status

# with bit 16 of quadrant 1's count held at 0 the count wraps at 65,536 threes and never reaches
# FRAME_SEGMENTS, so the flag stays low after the last answer
frame_done_expect = $(call frame_done_run,base,$(FRAME_DONE_WORK)/cases/$(1),$(2)) > $(FRAME_DONE_WORK)/cases/$(1).log; \
  status=$$?; \
  test $$status -eq 1 && grep -q '$(strip $(3))' $(FRAME_DONE_WORK)/cases/$(1).log || \
  { tail -20 $(FRAME_DONE_WORK)/cases/$(1).log; echo "$(1): expected fail"; exit 1; }; \
  grep -m 1 '$(strip $(3))' $(FRAME_DONE_WORK)/cases/$(1).log; echo "$(1): fail as expected"

frame-done-long-cases: $(FRAME_DONE_SOURCE)/applied
	@mkdir -p $(FRAME_DONE_WORK)/cases
	@$(call frame_done_expect,frame_done_bit16,--patch $(FRAME_DONE_CASES)/frame_done_bit16.patch, \
	  sts_frame_done\[1\] still low 3 edges after answered write 196740)
