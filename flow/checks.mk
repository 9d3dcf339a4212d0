CHECKS ?= $(BUILD)/checks
TIMING_CHECKS = $(CHECKS)/timing-$(REVISION)
LAYOUT_CASES := tests/cases/checks

# The kit's clock gates pass no rising edge in the timer while their enable or test enable is held
# high, as scan_en holds them in shift mode, and the registers behind them would go untimed. Run-time
# copies of the sequential libraries drop the condition on that arc.
MENDED_LIBERTY = $(CHECKS)/liberty
sequential_library = $(MENDED_LIBERTY)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
MENDED_SEQUENTIAL = $(foreach corner,SS TT FF,$(foreach flavour,LVT RVT SLVT,$(call sequential_library,$(flavour),$(corner))))

.PHONY: mended-liberty
mended-liberty: $(MENDED_SEQUENTIAL)

$(MENDED_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@

# Liberty of one corner, standard cells first, since the first file read sets the time unit
corner_libraries = $(foreach flavour,LVT RVT SLVT,$(call sequential_library,$(flavour),$(1)) \
  $(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz AO_$(flavour)_$(1)_nldm_211120.lib.gz \
  OA_$(flavour)_$(1)_nldm_211120.lib.gz)) $(REGFILE) $(RAM)
TIMING_LIBRARIES_slow = $(call corner_libraries,SS)
TIMING_LIBRARIES_typical = $(call corner_libraries,TT)
TIMING_LIBRARIES_fast = $(call corner_libraries,FF)
TYPICAL_ONLY_CELLS = $(basename $(notdir $(REGFILE) $(RAM)))

# sessions of the port register checks
TIMING_SESSIONS := func-slow func-fast shift-slow shift-fast

# flat timing in the 1.1 GHz grade: setup and hold at every corner, each against the grade's least
# slack; the 1.0 GHz releases judge setup at SS and hold at SS and FF, against 0 ps
FLAT_CORNERS := slow $(if $(HS),typical) fast
FLAT_SESSIONS := $(foreach mode,func shift,$(addprefix $(mode)-,$(FLAT_CORNERS)))
FLAT_SETUP_SLACK := $(if $(HS),10,0)
FLAT_HOLD_SLACK := $(if $(HS),6,0)
TIMING_SIDES_slow := max min
TIMING_SIDES_typical := max min
TIMING_SIDES_fast := $(if $(HS),max min,min)
session_mode = $(word 1,$(subst -, ,$(1)))
session_corner = $(word 2,$(subst -, ,$(1)))

# the routed levels as their views give them: netlists, and parasitics by module at a corner
LANE_NETLISTS = $(LANE)/views/fbc_lane.v
TIMED_TOP = $(TOP)
FLAT_NETLISTS = $(TIMED_TOP)/views/fbc_top.v $(LANE)/views/fbc_lane.v
lane_parasitics = fbc_lane $(LANE)/views/fbc_lane_$(1).spef
flat_parasitics = fbc_top $(TIMED_TOP)/views/fbc_top_$(1).spef fbc_lane $(LANE)/views/fbc_lane_$(1).spef

# a level's constraints in a mode: $(1) level, $(2) mode
mode_sdc = $(if $(filter func,$(2)),$(call func_sdc,$(1)),constraints/$(1).$(2).sdc)

# one timing session: $(1) script, $(2) level, $(3) mode and corner, $(4) netlists, $(5) parasitics,
# $(6) constraints added to the mode's own, $(7) log
timing_session = TIMING_LIBRARIES='$(TIMING_LIBRARIES_$(call session_corner,$(3)))' TIMING_NETLISTS='$(4)' \
  TIMING_TOP=$(2) TIMING_PARASITICS='$(5)' TIMING_CONSTRAINTS='$(call mode_sdc,$(2),$(call session_mode,$(3))) $(6)' \
  TIMING_TYPICAL_ONLY='$(TYPICAL_ONLY_CELLS)' TIMING_MODE=$(call session_mode,$(3)) \
  TIMING_CORNER=$(call session_corner,$(3)) TIMING_SIDES='$(TIMING_SIDES_$(call session_corner,$(3)))' \
  sta -no_init -no_splash -threads $(THREADS) -exit scripts/$(1) > $(7) 2>&1

# the flat top, and the lane alone: $(1) script, $(2) mode and corner, $(3) added constraints, $(4) log
flat_session = $(call timing_session,$(1),fbc_top,$(2),$(FLAT_NETLISTS),$(call flat_parasitics,$(call session_corner,$(2))),$(3),$(4))
lane_session = $(call timing_session,$(1),fbc_lane,$(2),$(LANE_NETLISTS),$(call lane_parasitics,$(call session_corner,$(2))),$(3),$(4))

# flat timing against a least setup and hold slack in ps: $(1) setup, $(2) hold, $(3) mode and corner,
# $(4) added constraints, $(5) log
flat_timing_session = FLAT_SETUP_SLACK=$(1) FLAT_HOLD_SLACK=$(2) $(call flat_session,flat_timing.tcl,$(3),$(4),$(5))

# a session that ends without its verdict failed
verdicts = status=0; \
  for log in $(1); do \
    grep -h '^runs: ' $$log; \
    tail -1 $$log; \
    tail -1 $$log | grep -q ': met, ' || status=1; \
  done; \
  exit $$status

.PHONY: flat-timing port-skew port-skew-lane port-skew-top timing-cases flat-margin-case placed-cases
.PHONY: placed-constraint-cases

# every path of the top with the lanes read flat, each session on its own
flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
	@$(call verdicts,$(FLAT_SESSIONS:%=$(TIMING_CHECKS)/flat-%.log))

flat-timing-%: $(TIMED_TOP)/views.done $(LANE)/views.done $(MENDED_SEQUENTIAL)
	mkdir -p $(TIMING_CHECKS)
	-$(call flat_timing_session,$(FLAT_SETUP_SLACK),$(FLAT_HOLD_SLACK),$*,,$(TIMING_CHECKS)/flat-$*.log)

# flat timing must miss a setup slack of 60 ps at SS in function mode, more than the layout gives,
# while its worst setup slack is still positive
FLAT_MARGIN_CASE = $(TIMING_CHECKS)/cases/flat_margin.log

flat-margin-case: $(TIMED_TOP)/views.done $(LANE)/views.done $(MENDED_SEQUENTIAL)
	mkdir -p $(TIMING_CHECKS)/cases
	-$(call flat_timing_session,60,$(FLAT_HOLD_SLACK),func-slow,,$(FLAT_MARGIN_CASE))
	tail -1 $(FLAT_MARGIN_CASE) | grep 'flat timing func slow: missed'
	grep -m 1 -E '^  setup missed: [0-9]+ endpoints under \+60\.0 ps, worst \+[0-9.]+ ps' $(FLAT_MARGIN_CASE)
	@echo "flat-margin-case: flat timing missed a bar above the layout's slack"

# clock arrival at the port registers of each level; at the top, the lanes' registers are read flat
port-skew: port-skew-lane port-skew-top

port-skew-lane: $(addprefix port-skew-lane-,$(TIMING_SESSIONS))
	@$(call verdicts,$(TIMING_SESSIONS:%=$(TIMING_CHECKS)/skew-fbc_lane-%.log))

port-skew-top: $(addprefix port-skew-top-,$(TIMING_SESSIONS))
	@$(call verdicts,$(TIMING_SESSIONS:%=$(TIMING_CHECKS)/skew-fbc_top-%.log))

port-skew-lane-%: $(LANE)/views.done $(MENDED_SEQUENTIAL)
	mkdir -p $(TIMING_CHECKS)
	-$(call lane_session,port_skew.tcl,$*,,$(TIMING_CHECKS)/skew-fbc_lane-$*.log)

port-skew-top-%: $(TIMED_TOP)/views.done $(LANE)/views.done $(MENDED_SEQUENTIAL)
	mkdir -p $(TIMING_CHECKS)
	-$(call flat_session,port_skew.tcl,$*,,$(TIMING_CHECKS)/skew-fbc_top-$*.log)

# each timing check on a bad input made from the routed design, which it must fail for that fault:
# constraints that paths across two lanes' edges can't meet, and a delay cell ahead of the clock
# pin of the lane's input register
TIGHT_CONSTRAINTS := $(LAYOUT_CASES)/flat_tight.sdc
DELAYED_CLOCK = $(TIMING_CHECKS)/cases/delayed_clock
DELAYED_PARASITICS = fbc_lane $(DELAYED_CLOCK)/fbc_lane_slow.spef

timing-cases: $(TOP)/views.done $(LANE)/views.done $(MENDED_SEQUENTIAL) flat-margin-case
	mkdir -p $(TIMING_CHECKS)/cases
	-$(call flat_timing_session,$(FLAT_SETUP_SLACK),$(FLAT_HOLD_SLACK),func-slow,$(TIGHT_CONSTRAINTS),$(TIMING_CHECKS)/cases/flat_tight.log)
	tail -1 $(TIMING_CHECKS)/cases/flat_tight.log | grep 'flat timing func slow: missed'
	grep -m 1 -E '^ +-[0-9.]+ ps .*\(u_lane2 to top\)' $(TIMING_CHECKS)/cases/flat_tight.log
	grep -m 1 -E '^ +-[0-9.]+ ps .*\(top to u_lane1\)' $(TIMING_CHECKS)/cases/flat_tight.log
	python3 $(LAYOUT_CASES)/make_layout_cases.py --delay-clock $(LANE)/views/fbc_lane.v \
	  $(LANE)/views/fbc_lane_slow.spef $(DELAYED_CLOCK) u_staging.input_valid
	-$(call timing_session,port_skew.tcl,fbc_lane,func-slow,$(DELAYED_CLOCK)/fbc_lane.v,$(DELAYED_PARASITICS),,$(DELAYED_CLOCK).log)
	tail -1 $(DELAYED_CLOCK).log | grep 'port skew fbc_lane func slow: missed'
	grep '^  over: u_staging.input_valid' $(DELAYED_CLOCK).log
	@echo "timing-cases: each check failed on its bad input"

# the placed design check on the generated lane layouts: the good one passes, each bad one fails
# for its fault alone
placed-cases:
	mkdir -p $(CHECKS)/cases
	openroad -python -exit scripts/check_placed.py fbc_lane $(LAYOUT_CASES)/placed_good.def $(CELL_LEFS) $(REGFILE_LEF) \
	  > $(CHECKS)/cases/placed_good.log 2>&1 || { cat $(CHECKS)/cases/placed_good.log; exit 1; }
	for fault in regfile_west:'u_staging.u_fifo.u_high_ram.u_ram is R0, planned MY' \
	    pin_west:'port cw_valid on the west edge'; do \
	  name=$${fault%%:*}; log=$(CHECKS)/cases/placed_$$name.log; \
	  openroad -python -exit scripts/check_placed.py fbc_lane $(LAYOUT_CASES)/placed_$$name.def $(CELL_LEFS) \
	    $(REGFILE_LEF) > $$log 2>&1 && { echo "placed_$$name passed"; exit 1; }; \
	  test "$$(grep '^fault: ' $$log)" = "fault: $${fault#*:}" || { cat $$log; exit 1; }; \
	  echo "placed_$$name: failed for its fault"; \
	done

# the placed check in function mode on the lane's placed database: the grade's constraints pass, a
# copy with one more line, on a port that the lane does not have, fails on that name alone, and a copy
# without the coded words' output delays fails on their unconstrained endpoints alone
PLACED_CONSTRAINT_CASES = $(CHECKS)/cases/placed-constraints
placed_constraint_case = $(call orfs,fbc_lane,$(LANE)) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl \
  RUN_LOG_NAME_STEM=$(1) LOG_DIR=$(abspath $(PLACED_CONSTRAINT_CASES))/flow MODE=func PLACED_CONSTRAINTS=$(abspath $(2)) \
  PLACED_OUT=$(abspath $(PLACED_CONSTRAINT_CASES))/$(1) > $(PLACED_CONSTRAINT_CASES)/$(1).log 2>&1
placed_constraint_reports = sed -n '/^constraints .*: begin/,/^constraints .*: end/p' $(PLACED_CONSTRAINT_CASES)/$(1).log | \
  grep 'not found'

placed-constraint-cases:
	test -e $(LANE_RESULTS)/3_place.odb || { echo "no placed database in $(LANE)"; exit 1; }
	rm -rf $(PLACED_CONSTRAINT_CASES)
	mkdir -p $(PLACED_CONSTRAINT_CASES)
	$(call placed_constraint_case,good,$(call func_sdc,fbc_lane)) || { tail -20 $(PLACED_CONSTRAINT_CASES)/good.log; exit 1; }
	! $(call placed_constraint_reports,good)
	grep -x 'placed design checks pass in func' $(PLACED_CONSTRAINT_CASES)/good.log
	{ cat $(call func_sdc,fbc_lane); echo 'set_output_delay 470 -clock vclk [get_ports cw_last]'; } \
	  > $(PLACED_CONSTRAINT_CASES)/unmatched.sdc
	if $(call placed_constraint_case,unmatched,$(PLACED_CONSTRAINT_CASES)/unmatched.sdc) && \
	  ! $(call placed_constraint_reports,unmatched); then echo "unmatched: passed"; exit 1; fi
	test "$$($(call placed_constraint_reports,unmatched) | wc -l)" = 1
	$(call placed_constraint_reports,unmatched) | grep -F "port 'cw_last' not found"
	sed '/^set_output_delay .*cw_valid/d' $(call func_sdc,fbc_lane) > $(PLACED_CONSTRAINT_CASES)/unconstrained.sdc
	test "$$(diff $(call func_sdc,fbc_lane) $(PLACED_CONSTRAINT_CASES)/unconstrained.sdc | grep -c '^<')" = 2
	if $(call placed_constraint_case,unconstrained,$(PLACED_CONSTRAINT_CASES)/unconstrained.sdc); then \
	  echo "unconstrained: passed"; exit 1; fi
	! $(call placed_constraint_reports,unconstrained)
	test "$$(grep '^fault: ' $(PLACED_CONSTRAINT_CASES)/unconstrained.log)" = "fault: check_setup in func"
	grep -m 1 'unconstrained endpoints' $(PLACED_CONSTRAINT_CASES)/unconstrained.log
	@echo "placed-constraint-cases: the grade's constraints passed, and each bad copy failed for its fault"

# the five worst paths of each view by register group, and the top timed with the lane's model
# against the flat timing; the views are read as they stand, so their sums must match the flow's
# record, and no stage of the flow runs
WORST_SESSIONS := lane-slow lane-fast model-slow model-fast flat-slow flat-fast
WORST_PATHS = $(TIMING_CHECKS)/worst-paths.txt
worst_log = $(TIMING_CHECKS)/worst-$(1).log
session_failed = { tail -3 $(1); exit 1; }

.PHONY: worst-paths worst-paths-views worst-paths-cases

worst-paths: worst-paths-views $(addprefix worst-paths-,$(WORST_SESSIONS))
	rm -f $(WORST_PATHS)
	python3 scripts/worst_paths.py $(REVISION) $(WORST_PATHS) $(foreach session,$(WORST_SESSIONS),$(call worst_log,$(session)))

worst-paths-views:
	cd $(LANE)/views && sha256sum --quiet --check ../views.done
	cd $(TIMED_TOP)/views && sha256sum --quiet --check ../views.done

worst-paths-lane-%: $(LANE_NETLISTS) $(LANE)/views/fbc_lane_%.spef $(MENDED_SEQUENTIAL)
	mkdir -p $(TIMING_CHECKS)
	$(call lane_session,worst_paths.tcl,func-$*,,$(call worst_log,lane-$*)) || $(call session_failed,$(call worst_log,lane-$*))

# the top as the sign-off command times it, with each lane a cell of the lane's Liberty model
worst-paths-model-%: TIMING_LIBRARIES_slow += $(LANE)/views/fbc_lane_slow.lib
worst-paths-model-%: TIMING_LIBRARIES_fast += $(LANE)/views/fbc_lane_fast.lib

worst-paths-model-%: $(TIMED_TOP)/views/fbc_top.v $(TIMED_TOP)/views/fbc_top_%.spef $(LANE)/views/fbc_lane_%.lib $(MENDED_SEQUENTIAL)
	mkdir -p $(TIMING_CHECKS)
	$(call timing_session,worst_paths.tcl,fbc_top,func-$*,$(TIMED_TOP)/views/fbc_top.v,fbc_top $(TIMED_TOP)/views/fbc_top_$*.spef,,$(call \
	  worst_log,model-$*)) || $(call session_failed,$(call worst_log,model-$*))

worst-paths-flat-%: $(FLAT_NETLISTS) $(TIMED_TOP)/views/fbc_top_%.spef $(LANE)/views/fbc_lane_%.spef $(MENDED_SEQUENTIAL)
	mkdir -p $(TIMING_CHECKS)
	$(call flat_session,worst_paths.tcl,func-$*,,$(call worst_log,flat-$*)) || $(call session_failed,$(call worst_log,flat-$*))

# each bad input must stop the worst paths for its own fault: a lane SPEF that is not there, and a
# session log whose first path record has lost its last field
WORST_CASES = $(TIMING_CHECKS)/cases/worst-paths

worst-paths-cases: $(LANE_NETLISTS) $(LANE)/views/fbc_lane_slow.spef $(MENDED_SEQUENTIAL)
	rm -rf $(WORST_CASES)
	mkdir -p $(WORST_CASES)
	if $(call timing_session,worst_paths.tcl,fbc_lane,func-slow,$(LANE_NETLISTS),fbc_lane $(WORST_CASES)/missing.spef,, \
	  $(WORST_CASES)/missing_spef.log); then echo "missing_spef: the session passed"; exit 1; fi
	if python3 scripts/worst_paths.py $(REVISION) $(WORST_CASES)/missing_spef.txt $(WORST_CASES)/missing_spef.log \
	  2> $(WORST_CASES)/missing_spef.error; then echo "missing_spef: the summary passed"; exit 1; fi
	grep 'Error: cannot read file .*/missing.spef' $(WORST_CASES)/missing_spef.error
	$(call lane_session,worst_paths.tcl,func-slow,,$(WORST_CASES)/good.log) || $(call session_failed,$(WORST_CASES)/good.log)
	sed '0,/^path\t/{/^path\t/s/\t[^\t]*$$//}' $(WORST_CASES)/good.log > $(WORST_CASES)/cut_record.log
	if python3 scripts/worst_paths.py $(REVISION) $(WORST_CASES)/cut_record.txt $(WORST_CASES)/cut_record.log \
	  2> $(WORST_CASES)/cut_record.error; then echo "cut_record: the summary passed"; exit 1; fi
	grep -F "unparsed line: 'path\\t1\\t" $(WORST_CASES)/cut_record.error
	@echo "worst-paths-cases: each bad input stopped the worst paths"

# hand-off constraints: the slow corner's session writes them as the timer holds them, each budget on
# the register clock pin that the source picked, and each corner times them against the source in
# sessions of their own; the top reads the lane's model
HANDOFF_CHECKS = $(CHECKS)/handoff-$(REVISION)
handoff_libraries = $(strip $(TIMING_LIBRARIES_$(2)) $(if $(filter fbc_top,$(1)),$(LANE)/views/fbc_lane_$(2).lib))

# one session: $(1) level, $(2) mode, $(3) corner, $(4) constraints, $(5) its log and figures without
# their suffix
handoff_views_fbc_lane = $(LANE)/views
handoff_views_fbc_top = $(HANDOFF_TOP)/views
handoff_session = SDC_LIBRARIES='$(call handoff_libraries,$(1),$(3))' SDC_NETLIST=$(handoff_views_$(1))/$(1).v \
  SDC_SPEF=$(handoff_views_$(1))/$(1)_$(3).spef SDC_TOP=$(1) SDC_MODE=$(2) SDC_CORNER=$(3) SDC_RESOLVED_AT=slow \
  SDC_CONSTRAINTS=$(4) SDC_FIGURES=$(5).txt sta -no_init -no_splash -threads $(THREADS) -exit flow/handoff_sdc.tcl > $(5).log 2>&1

# the source at one corner, writing the hand-off constraints at the slow one, then those against the
# source: $(1) level, $(2) mode, $(3) corner
handoff_corner = $(if $(filter slow,$(3)),SDC_WRITE=$(HANDOFF_CHECKS)/$(1).$(2).sdc) \
  $(call handoff_session,$(1),$(2),$(3),$(call mode_sdc,$(1),$(2)),$(HANDOFF_CHECKS)/$(1).$(2).$(3).source) && \
  SDC_AGAINST=$(HANDOFF_CHECKS)/$(1).$(2).$(3).source.txt \
  $(call handoff_session,$(1),$(2),$(3),$(HANDOFF_CHECKS)/$(1).$(2).sdc,$(HANDOFF_CHECKS)/$(1).$(2).$(3))

# each bad hand-off file must fail for its own fault: an input budget moved on the worst path, one moved
# off it, one budget without its reference pin, and the source itself
HANDOFF_CASES = $(CHECKS)/cases/handoff-sdc
handoff_case = SDC_AGAINST=$(HANDOFF_CASES)/source.txt \
  $(call handoff_session,fbc_lane,func,slow,$(HANDOFF_CASES)/$(1).sdc,$(HANDOFF_CASES)/$(1))

.PHONY: handoff-sdc-cases

handoff-sdc-cases: $(LANE_NETLISTS) $(LANE)/views/fbc_lane_slow.spef $(MENDED_SEQUENTIAL)
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)
	SDC_WRITE=$(HANDOFF_CASES)/good.sdc $(call handoff_session,fbc_lane,func,slow,constraints/fbc_lane.func.sdc,$(HANDOFF_CASES)/source) \
	  || $(call session_failed,$(HANDOFF_CASES)/source.log)
	sed '/-max .* \[get_ports {rst_n}\]$$/s/^set_input_delay 800\.0000 /set_input_delay 850.0000 /' \
	  $(HANDOFF_CASES)/good.sdc > $(HANDOFF_CASES)/rst_n_late.sdc
	sed '/-max .* \[get_ports {in_valid}\]$$/s/^set_input_delay 450\.0000 /set_input_delay 500.0000 /' \
	  $(HANDOFF_CASES)/good.sdc > $(HANDOFF_CASES)/in_valid_late.sdc
	sed '/^set_output_delay .* -max .* \[get_ports {in_ready}\]$$/s/ -reference_pin \[get_pins {[^}]*}\]//' \
	  $(HANDOFF_CASES)/good.sdc > $(HANDOFF_CASES)/no_reference.sdc
	cp constraints/fbc_lane.func.sdc $(HANDOFF_CASES)/unresolved.sdc
	for case in rst_n_late in_valid_late no_reference; do \
	  test "$$(diff $(HANDOFF_CASES)/good.sdc $(HANDOFF_CASES)/$$case.sdc | grep -c '^>')" = 1 || \
	    { echo "$$case: not one line changed"; exit 1; }; \
	done
	for fault in rst_n_late:'difference: setup worst: ' in_valid_late:'difference: setup slack at port in_valid: ' \
	    no_reference:'fault: no reference pin in ' unresolved:'fault: .* names /opt/signoff'; do \
	  name=$${fault%%:*}; log=$(HANDOFF_CASES)/$$name.log; \
	  if $(call handoff_case,$$name); then echo "$$name: passed"; exit 1; fi; \
	  grep -m 1 "^$${fault#*:}" $$log || { cat $$log; exit 1; }; \
	done
	@echo "handoff-sdc-cases: each bad hand-off file failed for its fault"
