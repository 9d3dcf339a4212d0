# release 2.1: the comparison with release 2.0's RTL, and the stall tests of the deeper write buffer

DEEP_SOURCE ?= $(BUILD)/deep/source
DEEP_WORK = $(BUILD)/deep_tests
DEEP_CASES := tests/cases/deep
DEEP_JOBS ?= 4
DEEP_PERIOD := 0.909
DEEP_REVISIONS := base twolevel

deep_comma := ,
deep_defines_base :=
deep_defines_twolevel := FBC_TWO_LEVEL

# the streams together, and q2 and q3 late by 3 and 6 edges, as in the release 2.0 stall test
DEEP_ARRANGEMENTS := together late
deep_offsets_together := +offset1=0 +offset2=0 +offset3=0
deep_offsets_late := +offset1=0 +offset2=3 +offset3=6

# Stalls of the comparison, at every phase. Up to 807 edges (819 with the streams together) no lane
# reaches the boundary, and every port agrees to the end; from 808 on release 2.0 stops a lane where
# release 2.1 takes its first pair 1 slot, at the earliest 820 edges into the stall (830 together).
DEEP_COMPARE_LENGTHS := 200,500,800,807,808,819,820,830,840,850,860,870,880,900,1100

# Shortest stall that drops a qK_ready at some phase, searched between these bounds, and the range
# accepted for the longest stall that drops none (1,985 edges with the streams together).
DEEP_COVER_FROM := 1100
DEEP_COVER_TO := 2600
DEEP_COVER_MIN := 1900
DEEP_COVER_MAX := 2050

# A 1,100-edge stall that ends 0 to 350 edges before a frame's last tile: the next frame start then
# waits for every segment of the lane, and qK_ready may fall for at most this many cycles after it.
DEEP_FRAME_POSITIONS := $(shell seq -s, 0 10 350)
DEEP_WAIT_MAX := 480

# Shortest gap from the end of a 1,100-edge stall to the arrival of q0's next frame start beat from
# which on no qK_ready falls at any phase, searched between these bounds, and the range accepted for
# it (3,006 edges with the streams together, 2,922 with q2 and q3 late).
DEEP_GAP_FROM := 2000
DEEP_GAP_TO := 4000
DEEP_GAP_MIN := 2850
DEEP_GAP_MAX := 3100

# 22-segment frames: 1,100-edge stalls across the first frame's end, and 2,300-edge stalls from
# early in the second frame, which leave more than 64 segments of a lane unanswered
DEEP_FRAMES_SHORT := +lengths=1100 +positions=$(shell seq -s, 170 10 350)
DEEP_FRAMES_LONG := +lengths=2300 +positions=$(shell seq -s, 352 2 420)

# frames that end on a segment of pair 1, which starts 432 component 0 tiles into the frame
DEEP_FRAME_END := +lengths=1100 +positions=$(shell seq -s, 240 3 290)

# one run: $(1) revision, $(2) bench, $(3) work folder, $(4) options and plusargs
deep_run = SIMULATE='$(call simulate_bench,$(deep_defines_$(1)))' python3 scripts/deep_tests.py $(2) \
  --deep-source $(DEEP_SOURCE) --hs-source $(HS_SOURCE) --work $(3) --jobs $(DEEP_JOBS) $(4) +period_ns=$(DEEP_PERIOD)

deep_step = echo "$(DEEP_SOURCE), $(1), $(2)"; $(call deep_run,$(1),$(3),$(DEEP_WORK)/$(1)/$(2),$(4)) || status=1;

.PHONY: deep-tests deep-compare deep-stall deep-cases

deep-tests: deep-compare deep-stall

deep-compare: $(DEEP_SOURCE)/applied $(HS_SOURCE)/applied
	@status=0; \
	$(foreach revision,$(DEEP_REVISIONS),$(foreach arrangement,$(DEEP_ARRANGEMENTS), \
	  $(call deep_step,$(revision),compare-$(arrangement),compare, \
	    +expect_slots=64 +lengths=$(DEEP_COMPARE_LENGTHS) $(deep_offsets_$(arrangement))))) \
	if [ $$status -eq 0 ]; then echo "deep compare PASS"; else echo "deep compare FAIL"; fi; \
	exit $$status

deep-stall: $(DEEP_SOURCE)/applied
	@status=0; \
	$(foreach revision,$(DEEP_REVISIONS), \
	  $(foreach arrangement,$(DEEP_ARRANGEMENTS), \
	    $(call deep_step,$(revision),sweep-$(arrangement),stall, \
	      --need-switches +test=sweep +stall_cycles=1100 +low_max=0 $(deep_offsets_$(arrangement))) \
	    $(call deep_step,$(revision),cover-$(arrangement),cover, \
	      --cover-from $(DEEP_COVER_FROM) --cover-to $(DEEP_COVER_TO) --cover-min $(DEEP_COVER_MIN) \
	      --cover-max $(DEEP_COVER_MAX) +test=sweep $(deep_offsets_$(arrangement))) \
	    $(call deep_step,$(revision),frame-gap-$(arrangement),gap, \
	      --gap-from $(DEEP_GAP_FROM) --gap-to $(DEEP_GAP_TO) --gap-min $(DEEP_GAP_MIN) --gap-max $(DEEP_GAP_MAX) \
	      +test=frame_gap +stall_cycles=1100 $(deep_offsets_$(arrangement)))) \
	  $(call deep_step,$(revision),frame-start,stall, \
	    +test=frame_start +stall_cycles=1100 +wait_max=$(DEEP_WAIT_MAX) +positions=$(DEEP_FRAME_POSITIONS)) \
	  $(call deep_step,$(revision),frames-short,stall,+test=frames $(DEEP_FRAMES_SHORT)) \
	  $(call deep_step,$(revision),frames-long,stall,--need-flight 65 +test=frames $(DEEP_FRAMES_LONG)) \
	  $(call deep_step,$(revision),frame-end,stall,--need-end-pair1 +test=frame_end $(DEEP_FRAME_END))) \
	if [ $$status -eq 0 ]; then echo "deep stall PASS"; else echo "deep stall FAIL"; fi; \
	exit $$status

# Each case in the base revision: release 2.0 against itself passes, and each fault over release
# 2.1's source fails the test named with it, with its own message.
deep_expect = $(call deep_run,base,$(2),$(DEEP_WORK)/cases/$(1),$(3)) > $(DEEP_WORK)/cases/$(1).log; \
  status=$$?; \
  if [ $(4) = pass ]; then test $$status -eq 0; else test $$status -eq 1 && grep -q '$(5)' $(DEEP_WORK)/cases/$(1).log; fi || \
  { tail -30 $(DEEP_WORK)/cases/$(1).log; echo "$(1): expected $(4)"; exit 1; }; \
  grep -m 1 -E '$(if $(5),$(5),PASS)' $(DEEP_WORK)/cases/$(1).log; echo "$(1): $(4) as expected"

deep_patch = --patch $(DEEP_CASES)/$(1).patch

deep-cases: $(DEEP_SOURCE)/applied $(HS_SOURCE)/applied
	@mkdir -p $(DEEP_WORK)/cases
	@$(call deep_expect,release_2.0_itself,compare,--deep-source $(HS_SOURCE) +expect_slots=32 +lengths=860$(deep_comma)1100,pass); \
	$(call deep_expect,read_patience,compare,$(call deep_patch,read_patience) +lengths=860,fail,ports differ before any lane reached the boundary); \
	$(call deep_expect,single_free_list,compare,$(call deep_patch,single_free_list) +lengths=900,fail,takes a pair 1 slot [0-9]* edges into the stall$(deep_comma) where release 2.0 does not stop); \
	$(call deep_expect,pair1_unused,compare,$(call deep_patch,pair1_unused) +lengths=900,fail,where release 2.1 takes no pair 1 slot); \
	$(call deep_expect,second_frame_differs,compare,+second_frame_differs=1 +lengths=1100 +phase_first=60 +phase_last=63,fail,reconstructed tile [0-9]* differs between the releases); \
	$(call deep_expect,pair_select_early,compare,$(call deep_patch,pair_select_early) +lengths=1100,fail,W data at [0-9a-f]* differs between the releases); \
	$(call deep_expect,one_pair_compare,compare,$(call deep_patch,one_pair) +expect_slots=64 +lengths=860,fail,has 32 slots a lane$(deep_comma) 64 expected); \
	$(call deep_expect,one_pair_sweep,stall,$(call deep_patch,one_pair) +test=sweep +stall_cycles=1100 +low_max=0,fail,longest qK_ready low run [0-9]* cycles$(deep_comma) at most 0 allowed); \
	$(call deep_expect,pair_select_sweep,stall,$(call deep_patch,pair_select_early) +test=sweep +stall_cycles=1100 +low_max=0,fail,segment at [0-9a-f]* .*word expected); \
	$(call deep_expect,slow_responses,stall,+test=sweep +stall_cycles=1100 +phase_first=0 +phase_last=0 +reference_segment=40 +response_delay_min=400 +response_delay_max=500,fail,ready low at edge [0-9]*$(deep_comma) before the stall); \
	$(call deep_expect,fifo_overrun,stall,--patch tests/cases/stall/fifo_overrun.patch +test=sweep +stall_cycles=2600 +phase_first=78 +phase_last=78,fail,rt of component); \
	$(call deep_expect,short_stall_switches,stall,--need-switches +test=sweep +stall_cycles=600 +low_max=0,fail,no back-to-back reads from different pairs); \
	$(call deep_expect,one_pair_cover,cover,$(call deep_patch,one_pair) --cover-from 600 --cover-to $(DEEP_COVER_TO) --cover-min $(DEEP_COVER_MIN) --cover-max $(DEEP_COVER_MAX) +test=sweep,fail,cover of [0-9]* edges$(deep_comma) $(DEEP_COVER_MIN) to $(DEEP_COVER_MAX) expected); \
	$(call deep_expect,one_pair_frame_start,stall,$(call deep_patch,one_pair) +test=frame_start +stall_cycles=1100 +wait_max=$(DEEP_WAIT_MAX) +positions=0$(deep_comma)200,fail,q[0-3]_ready low during the stall); \
	$(call deep_expect,long_stall_gap,gap,--gap-from $(DEEP_GAP_FROM) --gap-to $(DEEP_GAP_TO) --gap-min $(DEEP_GAP_MIN) --gap-max $(DEEP_GAP_MAX) +test=frame_gap +stall_cycles=1200,fail,frame gap of [0-9]* edges$(deep_comma) $(DEEP_GAP_MIN) to $(DEEP_GAP_MAX) expected); \
	$(call deep_expect,frame_start_wait,stall,+test=frame_start +stall_cycles=1100 +wait_max=300 +positions=0,fail,qK_ready low for [0-9]* cycles after the stall$(deep_comma) at most 300 allowed); \
	$(call deep_expect,flight_six_bits,stall,$(call deep_patch,flight_six_bits) +test=frames $(DEEP_FRAMES_LONG),fail,started with sts_frame_done low); \
	$(call deep_expect,frames_short_flight,stall,--need-flight 65 +test=frames $(DEEP_FRAMES_SHORT),fail,no lane had 65 segments unanswered); \
	$(call deep_expect,busy_pair0_only,stall,$(call deep_patch,busy_pair0_only) --need-end-pair1 +test=frame_end $(DEEP_FRAME_END),fail,is not the next segment of any component); \
	$(call deep_expect,frame_end_pair0,stall,--need-end-pair1 +test=frame_end +lengths=0 +positions=250,fail,no frame ended on a segment in pair 1)
