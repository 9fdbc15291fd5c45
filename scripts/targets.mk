# Flat timing and the target checks

# Speed grades: each has its own sign-off runs, mode constraints and results, named with the grade's suffix
GRADES := 1000 850
GRADE ?= 1000
grade_suffix_1000 :=
grade_suffix_850 := _850
grade_period_ps_1000 := 1000
grade_period_ps_850 := 1176
GRADE_SUFFIX = $(grade_suffix_$(GRADE))
GRADE_PERIOD_PS = $(grade_period_ps_$(GRADE))

TARGETS_DIR := $(or $(BUILD),build)/targets$(GRADE_SUFFIX)
TARGETS_SELFTEST_DIR := $(TARGETS_DIR)/selftest
SIGNOFF_OUT := $(or $(BUILD),build)/signoff

.PHONY: flat-timing flat-timing-selftest check-targets check-targets-selftest \
	slvt-share slvt-share-selftest macro-slack macro-slack-selftest \
	floorplan-targets floorplan-targets-selftest chain-length chain-length-selftest

# Flat timing, macro slack and the bank's side of the port windows run in the timer that sign-off runs, as the
# hand-off does, because the layout tool's timer picks another reference register and reads a reference pin otherwise.
# A session of one level runs in OpenROAD, whose database tells the clock arrival helper the macros from the registers.
# A flat session runs in OpenROAD's timer alone (sta) and takes its reference registers from the slice alone. OpenROAD
# reads a bank's parasitics under its instance only in its hierarchical flow, which drops the wire of every net that
# crosses a bank's pins: the 19.7 ps from the trunk to bank NW's clock pin read as none.
# Timing sessions read the same figures at any thread count, so both grades' own checks can run side by side.
TIMING_THREADS ?= 4
TIMING_STA = openroad -no_splash -threads $(TIMING_THREADS) -exit
FLAT_STA = sta -no_splash -threads $(TIMING_THREADS) -exit

# Messages of either that say a name matches nothing
TIMING_UNMATCHED := STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0471|STA-0472|Warning (349|351|354|361|363|366|471|472):

# Flat timing of both levels' final netlists
FLAT_DIR := $(TARGETS_DIR)/flat
FLAT_MODES := func bist shift
FLAT_CORNERS := SS FF
FLAT_BANKS := u_bank_nw u_bank_ne u_bank_sw u_bank_se
FLAT_TOP_NETLIST ?= $(SLICE_DIR)/final.v
FLAT_BANK_NETLIST ?= $(BANK_DIR)/final.v
FLAT_TOP_SDC_DIR ?= constraints/snoop_slice
FLAT_BANK_SDC_DIR ?= constraints/snoop_bank
FLAT_SLACK_LIMIT ?= 0
# Largest gap between the mean clock arrivals of the top's registers and of each bank copy's, in ps
FLAT_CLOCK_BALANCE_PS ?= 10
# Largest mean register arrival after the slice's clock port at SS, of the top's registers and of each copy's, in ps
FLAT_CLOCK_INSERTION_PS ?= 390
# Bank ports of the scan chains, which pass from bank to bank through the top's bypass muxes
FLAT_SCAN_PORTS := scan_in* scan_out*
# Largest gap between flat timing and the slice alone at a slice port whose worst path stays inside the top, in ps
FLAT_AGREEMENT_PS ?= 1

# BIST controller registers at both levels, the two flags that switch the macros to BIST, the bank's port of the
# top's flag and the bank's array clear registers, which the end-of-run pulse starts
FLAT_BIST_CELLS := u_bist.*
FLAT_TOP_FLAG := u_bist.bist_mode$$*
FLAT_BANK_FLAG := u_bist.active$$*
FLAT_BANK_FLAG_PORT := bist_mode
FLAT_CLEAR_CELLS := clearing$$* clear_set* array_ready_q$$*

# Parasitics of a level at a corner, from the grade's sign-off run, so that flat timing reads what sign-off judged.
# The flow's own extraction reads the top's clock about 7 ps earlier, so a run without sign-off's files stops.
# FLAT_TOP_SPEF and FLAT_BANK_SPEF replace them at every corner.
level_spef = $(SIGNOFF_OUT)/$(1)$(GRADE_SUFFIX)/parasitics/$(2).spef
SLICE_SIGNOFF_NAME ?= $(REL_LEVEL)
flat_top_spef = $(or $(FLAT_TOP_SPEF),$(call level_spef,$(SLICE_SIGNOFF_NAME),$(1)))
flat_bank_spef = $(or $(FLAT_BANK_SPEF),$(call level_spef,snoop_bank,$(1)))

# Cell Liberty of a corner in the three thresholds, then the macros. The RVT fast corner has a later SIMPLE library
# that lacks some arcs of the first, so only the first of each group is read.
flat_liberty = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))) $(MACRO_LIBS)

# Macros of both levels, which every functional path into or out of must clear by 60 ps at SS
FLAT_MACRO_CELLS := $(basename $(notdir $(MACRO_LIBS)))
FLAT_MACRO_COUNT := 22
MACRO_MARGIN_PS ?= 60
# Least setup slack of the BIST legs and flag paths into the macros, in ps
MACRO_BIST_MARGIN_PS ?= 0

# Constraint file of a mode in this grade. Scan shift runs at 10 ns in both grades.
mode_sdc = $(if $(filter shift,$(1)),$(1).sdc,$(1)$(GRADE_SUFFIX).sdc)

# Sign-off's reading of the slice alone, with the bank's views: $(1) mode, $(2) corner, $(3) output stem, $(4) more
# settings. It names each clock's reference register and each port's worst paths in $(3).ports.
slice_session = set -o pipefail; \
  DESIGN=snoop_slice SLICE_MODE=$(1) SLICE_CORNER=$(2) SLICE_NETLIST=$(FLAT_TOP_NETLIST) \
  SLICE_SPEF=$(call flat_top_spef,$(2)) SLICE_SDC=$(FLAT_TOP_SDC_DIR)/$(call mode_sdc,$(1)) SLICE_OUT=$(3).ports $(4) \
  $(TIMING_STA) scripts/slice_ports.tcl 2>&1 | tee $(3).log | grep --line-buffered -E '^(slice-ports|Error|\[ERROR)' \
  && test -s $(3).ports \
  && { ! grep -E '$(TIMING_UNMATCHED)' $(3).log || { echo "FAIL constraints/messages: the slice alone found names that match nothing"; false; }; }

# One flat session: $(1) mode, $(2) corner, $(3) timing or macros, $(4) output stem, $(5) the slice alone's ports,
# $(6) more settings
flat_session = set -o pipefail; \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECK=$(3) FLAT_BANKS="$(FLAT_BANKS)" FLAT_LIBERTY="$(call flat_liberty,$(2))" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
  FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) FLAT_BANK_SPEF=$(call flat_bank_spef,$(2)) \
  FLAT_TOP_SDC=$(FLAT_TOP_SDC_DIR)/$(call mode_sdc,$(1)) FLAT_BANK_SDC=$(FLAT_BANK_SDC_DIR)/$(call mode_sdc,$(1)) \
  FLAT_SLICE_PORTS=$(5) FLAT_AGREEMENT_PS=$(FLAT_AGREEMENT_PS) \
  FLAT_SLACK_LIMIT=$(FLAT_SLACK_LIMIT) FLAT_CLOCK_BALANCE_PS=$(FLAT_CLOCK_BALANCE_PS) \
  FLAT_CLOCK_INSERTION_PS=$(FLAT_CLOCK_INSERTION_PS) FLAT_MACRO_MARGIN=$(MACRO_MARGIN_PS) \
  FLAT_MACRO_BIST_MARGIN=$(MACRO_BIST_MARGIN_PS) FLAT_MACRO_CELLS="$(FLAT_MACRO_CELLS)" \
  FLAT_MACRO_COUNT=$(FLAT_MACRO_COUNT) FLAT_SCAN_PORTS="$(FLAT_SCAN_PORTS)" FLAT_BIST_CELLS='$(FLAT_BIST_CELLS)' \
  FLAT_TOP_FLAG='$(FLAT_TOP_FLAG)' FLAT_BANK_FLAG='$(FLAT_BANK_FLAG)' FLAT_BANK_FLAG_PORT=$(FLAT_BANK_FLAG_PORT) \
  FLAT_CLEAR_CELLS='$(FLAT_CLEAR_CELLS)' FLAT_REPORT=$(4).rpt $(6) \
  $(FLAT_STA) scripts/flat_timing.tcl 2>&1 | tee $(4).log | grep --line-buffered -E '^(PASS|FAIL|flat-timing|  |Error|\[ERROR)' \
  && { ! grep -E '$(TIMING_UNMATCHED)' $(4).log || { echo "FAIL constraints/messages: the timer found names that match nothing"; false; }; }

FLAT_SCRIPTS := scripts/flat_timing.tcl scripts/slice_ports.tcl scripts/port_paths.tcl flow/handoff_read.tcl
FLAT_INPUTS := $(FLAT_SCRIPTS) $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) \
  $(foreach corner,$(FLAT_CORNERS),$(call flat_top_spef,$(corner)) $(call flat_bank_spef,$(corner))) \
  $(wildcard $(FLAT_TOP_SDC_DIR)/*.sdc $(FLAT_BANK_SDC_DIR)/*.sdc)

# Take the slice alone first in each mode and corner, so that the flat session counts the slice's port delays from
# sign-off's reference registers and compares its port slack with sign-off's
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  echo "flat-timing: $(mode) at $(corner), logs in $(FLAT_DIR)/slice_$(mode)_$(corner).log and $(FLAT_DIR)/$(mode)_$(corner).log"; \
	  ( $(call slice_session,$(mode),$(corner),$(FLAT_DIR)/slice_$(mode)_$(corner)) ) \
	  && ( $(call flat_session,$(mode),$(corner),timing,$(FLAT_DIR)/$(mode)_$(corner),$(FLAT_DIR)/slice_$(mode)_$(corner).ports) ) \
	  || failed=$$((failed + 1));)) \
	echo "flat-timing: $$(( $(words $(FLAT_MODES)) * $(words $(FLAT_CORNERS)) - failed )) sessions passed, $$failed failed"; \
	test $$failed -eq 0

# Doctored copies of both levels' constraints, each with a case analysis on a missing pin and the bank's with its
# input and output budgets cut, a raised slack limit, and the slice alone's reading with the reference register of
# clk moved and the slack of every apb_pclk port shifted must fail on each of these
FLAT_SELFTEST_DIR := $(TARGETS_SELFTEST_DIR)/flat
FLAT_SELFTEST_CASES := tests/cases/flat_timing
include $(FLAT_SELFTEST_CASES)/case.mk

flat-timing-selftest: $(FLAT_INPUTS) $(wildcard $(FLAT_SELFTEST_CASES)/*)
	@mkdir -p $(FLAT_SELFTEST_DIR)/snoop_slice $(FLAT_SELFTEST_DIR)/snoop_bank
	python3 -B scripts/inline_sdc.py $(FLAT_TOP_SDC_DIR)/$(call mode_sdc,func) > $(FLAT_SELFTEST_DIR)/snoop_slice/func_inlined.sdc
	python3 -B scripts/inline_sdc.py $(FLAT_BANK_SDC_DIR)/$(call mode_sdc,func) > $(FLAT_SELFTEST_DIR)/snoop_bank/func_inlined.sdc
	sed -f $(FLAT_SELFTEST_CASES)/snoop_slice_func.sed $(FLAT_SELFTEST_DIR)/snoop_slice/func_inlined.sdc > $(FLAT_SELFTEST_DIR)/snoop_slice/func.sdc
	sed -f $(FLAT_SELFTEST_CASES)/snoop_bank_func.sed $(FLAT_SELFTEST_DIR)/snoop_bank/func_inlined.sdc > $(FLAT_SELFTEST_DIR)/snoop_bank/func.sdc
	@for level in snoop_slice snoop_bank; do \
	  for pin in $(FLAT_SELFTEST_MISSING_PINS); do \
	    if grep -q "$$pin" $(FLAT_SELFTEST_DIR)/$$level/func.sdc; then continue 2; fi; \
	  done; \
	  echo "flat-timing-selftest: FAIL, no case analysis on a missing pin was planted in the $$level constraints"; exit 1; \
	done
	@grep -q '^set input_budget $(FLAT_SELFTEST_INPUT_BUDGET)$$' $(FLAT_SELFTEST_DIR)/snoop_bank/func.sdc \
	  || { echo "flat-timing-selftest: FAIL, the bank's constraints have no budgets to cut"; exit 1; }
	@echo "flat-timing-selftest: the slice alone in func at SS, log in $(FLAT_SELFTEST_DIR)/slice_func_SS.log"
	@( $(call slice_session,func,SS,$(FLAT_SELFTEST_DIR)/slice_func_SS) ) > /dev/null \
	  || { echo "flat-timing-selftest: FAIL, the slice alone did not run"; exit 1; }
	python3 -B $(FLAT_SELFTEST_CASES)/plant_slice_ports.py $(FLAT_SELFTEST_DIR)/slice_func_SS.ports \
	  $(FLAT_SELFTEST_DIR)/slice_func_SS_planted.ports --move clk '$(FLAT_SELFTEST_REFERENCE)' \
	  --shift apb_pclk $(FLAT_SELFTEST_SHIFT_PS)
	@echo "flat-timing-selftest: func at SS with the doctored constraints and reading, log in $(FLAT_SELFTEST_DIR)/func_SS.log"
	@if ( $(call flat_session,func,SS,timing,$(FLAT_SELFTEST_DIR)/func_SS,$(FLAT_SELFTEST_DIR)/slice_func_SS_planted.ports,\
	  FLAT_TOP_SDC=$(FLAT_SELFTEST_DIR)/snoop_slice/func.sdc FLAT_BANK_SDC=$(FLAT_SELFTEST_DIR)/snoop_bank/func.sdc \
	  FLAT_SLACK_LIMIT=$(FLAT_SELFTEST_SLACK_LIMIT) FLAT_CLOCK_INSERTION_PS=$(FLAT_SELFTEST_INSERTION_PS)) ) \
	  > $(FLAT_SELFTEST_DIR)/func_SS.out; then \
	  echo "flat-timing-selftest: FAIL, flat timing passed the doctored constraints"; exit 1; fi
	@for fault in $(FLAT_SELFTEST_FAULTS); do \
	  grep -q "^FAIL $$fault:" $(FLAT_SELFTEST_DIR)/func_SS.log \
	    || { echo "flat-timing-selftest: FAIL, $$fault was not reported"; exit 1; }; \
	  echo "flat-timing-selftest: $$fault reported"; \
	done
	@for pin in $(FLAT_SELFTEST_MISSING_PINS); do \
	  grep -q "^FAIL constraints/match: .*$$pin" $(FLAT_SELFTEST_DIR)/func_SS.log \
	    || { echo "flat-timing-selftest: FAIL, the case analysis on $$pin was not named"; exit 1; }; \
	done
	@echo "flat-timing-selftest: PASS, flat timing failed on $(words $(FLAT_SELFTEST_FAULTS)) planted faults"

# Setup slack into and out of every macro pin, functional mode at SS, flat for the banks' macros: at least 60 ps on
# the functional paths and no negative slack on the BIST legs and flag paths
MACRO_DIR := $(TARGETS_DIR)/macros

macro-slack: $(FLAT_INPUTS)
	@mkdir -p $(MACRO_DIR)
	@echo "macro-slack: func at SS, logs in $(MACRO_DIR)/slice_func_SS.log and $(MACRO_DIR)/func_SS.log"
	@( $(call slice_session,func,SS,$(MACRO_DIR)/slice_func_SS) ) \
	  && ( $(call flat_session,func,SS,macros,$(MACRO_DIR)/func_SS,$(MACRO_DIR)/slice_func_SS.ports) )

# Limits raised above the clock period must fail at every macro, in both classes
include tests/cases/macro_slack/case.mk

macro-slack-selftest: $(FLAT_INPUTS) tests/cases/macro_slack/case.mk
	@mkdir -p $(TARGETS_SELFTEST_DIR)/macros
	@echo "macro-slack-selftest: func at SS with limits of $(MACRO_SELFTEST_MARGIN_PS) ps and $(MACRO_SELFTEST_BIST_MARGIN_PS) ps, log in $(TARGETS_SELFTEST_DIR)/macros/func_SS.log"
	@( $(call slice_session,func,SS,$(TARGETS_SELFTEST_DIR)/macros/slice_func_SS) ) > /dev/null \
	  || { echo "macro-slack-selftest: FAIL, the slice alone did not run"; exit 1; }
	@if ( $(call flat_session,func,SS,macros,$(TARGETS_SELFTEST_DIR)/macros/func_SS,$(TARGETS_SELFTEST_DIR)/macros/slice_func_SS.ports,\
	  FLAT_MACRO_MARGIN=$(MACRO_SELFTEST_MARGIN_PS) FLAT_MACRO_BIST_MARGIN=$(MACRO_SELFTEST_BIST_MARGIN_PS)) ) \
	  > /dev/null; then \
	  echo "macro-slack-selftest: FAIL, the check passed limits of $(MACRO_SELFTEST_MARGIN_PS) and $(MACRO_SELFTEST_BIST_MARGIN_PS) ps"; exit 1; fi
	@for class in functional bist; do \
	  count=$$(grep -c "^FAIL macro_slack/.*/$$class:" $(TARGETS_SELFTEST_DIR)/macros/func_SS.log); \
	  test "$$count" -eq $(FLAT_MACRO_COUNT) \
	    || { echo "macro-slack-selftest: FAIL, $$count of $(FLAT_MACRO_COUNT) macros reported in the $$class class"; exit 1; }; \
	  echo "macro-slack-selftest: all $$count macros reported below the limit in the $$class class"; \
	done
	@echo "macro-slack-selftest: PASS, every macro failed in both classes"

# SLVT share of each level's final netlist
SLVT_LEVELS := snoop_bank snoop_slice
SLVT_SELFTEST_DIR := $(TARGETS_SELFTEST_DIR)/slvt

slvt-share: $(BANK_DIR)/final.v $(SLICE_DIR)/final.v scripts/targets/slvt_share.py
	@failed=0; \
	for level in $(SLVT_LEVELS); do \
	  python3 -B scripts/targets/slvt_share.py --netlist build/$$level/final.v --level $$level \
	    --limit-pct $(SLVT_LIMIT_PCT) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# A copy of the bank's netlist with every RVT cell turned SLVT must fail
slvt-share-selftest: $(BANK_DIR)/final.v scripts/targets/slvt_share.py tests/cases/slvt_share/all_slvt.sed
	@mkdir -p $(SLVT_SELFTEST_DIR)
	sed -f tests/cases/slvt_share/all_slvt.sed $(BANK_DIR)/final.v > $(SLVT_SELFTEST_DIR)/snoop_bank.v
	@if python3 -B scripts/targets/slvt_share.py --netlist $(SLVT_SELFTEST_DIR)/snoop_bank.v --level snoop_bank \
	  --limit-pct $(SLVT_LIMIT_PCT); then echo "slvt-share-selftest: FAIL, the check passed an SLVT netlist"; exit 1; fi
	@echo "slvt-share-selftest: PASS, the check failed on the doctored netlist"

# Bank utilization, channels and the TSV keep-out on the final databases, measured by the floorplan check
FLOORPLAN_DIR := $(TARGETS_DIR)/floorplan
FLOORPLAN_SELFTEST_DIR := $(TARGETS_SELFTEST_DIR)/floorplan
FLOORPLAN_FILL := FILLER* DECAP*
UTILIZATION_LIMIT := 54% within 2 points
CHANNEL_LIMIT := 12 um
KEEPOUT_LIMIT := no cells or M1 to M7 routing within 1 um of the field
KEEPOUT_TOP_LAYER := M7

# Floorplan check of one database: $(1) level, $(2) database, $(3) output stem
floorplan_check = DESIGN=$(1) CHECK_DB=$(2) CHECK_REPORT=$(3).rpt $(PNR_RUN) scripts/check_floorplan.tcl > $(3).log 2>&1
bank_targets = python3 -B scripts/targets/floorplan_targets.py --log $(1).log --level snoop_bank \
  --item utilization '$(UTILIZATION_LIMIT)'
slice_targets = python3 -B scripts/targets/floorplan_targets.py --log $(1).log --level snoop_slice \
  --item 'channel/.*' '$(CHANNEL_LIMIT)' --item 'field/.*' '$(KEEPOUT_LIMIT)'
keepout_routing = KEEPOUT_DB=$(1) KEEPOUT_TOP_LAYER=$(KEEPOUT_TOP_LAYER) $(PNR_RUN) scripts/targets/keepout_routing.tcl 2>&1 \
  | tee $(2).log | grep -E '^(PASS|FAIL|keepout-routing)'
FLOORPLAN_INPUTS := $(BANK_DIR)/final.odb $(SLICE_DIR)/final.odb scripts/check_floorplan.tcl \
  scripts/targets/strip_fill.tcl scripts/targets/floorplan_targets.py scripts/targets/keepout_routing.tcl \
  flow/layout_hooks.tcl $(LAYOUT_HOOKS)

floorplan-targets: $(FLOORPLAN_INPUTS)
	@mkdir -p $(FLOORPLAN_DIR)
	@echo "floorplan-targets: snoop_bank without fill, log in $(FLOORPLAN_DIR)/snoop_bank.log"
	@STRIP_DB=$(BANK_DIR)/final.odb STRIP_OUT=$(FLOORPLAN_DIR)/snoop_bank_cells.odb STRIP_CELLS="$(FLOORPLAN_FILL)" \
	  $(PNR_RUN) scripts/targets/strip_fill.tcl > $(FLOORPLAN_DIR)/strip_fill.log 2>&1 \
	  || { tail -20 $(FLOORPLAN_DIR)/strip_fill.log; exit 1; }
	@grep '^strip-fill: removed' $(FLOORPLAN_DIR)/strip_fill.log
	@failed=0; \
	$(call floorplan_check,snoop_bank,$(FLOORPLAN_DIR)/snoop_bank_cells.odb,$(FLOORPLAN_DIR)/snoop_bank); \
	$(call bank_targets,$(FLOORPLAN_DIR)/snoop_bank) || failed=$$((failed + 1)); \
	echo "floorplan-targets: snoop_slice, log in $(FLOORPLAN_DIR)/snoop_slice.log"; \
	$(call floorplan_check,snoop_slice,$(SLICE_DIR)/final.odb,$(FLOORPLAN_DIR)/snoop_slice); \
	$(call slice_targets,$(FLOORPLAN_DIR)/snoop_slice) || failed=$$((failed + 1)); \
	( set -o pipefail; $(call keepout_routing,$(SLICE_DIR)/final.odb,$(FLOORPLAN_DIR)/keepout_routing) ) || failed=$$((failed + 1)); \
	test $$failed -eq 0

# The bank with its fill left in and a slice with a wider channel, a cell in the field and a wire across it must
# fail on each of these
include tests/cases/floorplan_targets/case.mk

floorplan-targets-selftest: $(FLOORPLAN_INPUTS) tests/cases/floorplan_targets/break_final.tcl tests/cases/floorplan_targets/case.mk
	@mkdir -p $(FLOORPLAN_SELFTEST_DIR)
	@BROKEN_SOURCE=$(SLICE_DIR)/final.odb BROKEN_DB=$(FLOORPLAN_SELFTEST_DIR)/snoop_slice.odb \
	  $(PNR_RUN) tests/cases/floorplan_targets/break_final.tcl > $(FLOORPLAN_SELFTEST_DIR)/break_final.log 2>&1 \
	  || { tail -20 $(FLOORPLAN_SELFTEST_DIR)/break_final.log; exit 1; }
	@grep '^break-final:' $(FLOORPLAN_SELFTEST_DIR)/break_final.log
	@$(call floorplan_check,snoop_bank,$(BANK_DIR)/final.odb,$(FLOORPLAN_SELFTEST_DIR)/snoop_bank); \
	$(call floorplan_check,snoop_slice,$(FLOORPLAN_SELFTEST_DIR)/snoop_slice.odb,$(FLOORPLAN_SELFTEST_DIR)/snoop_slice); \
	{ $(call bank_targets,$(FLOORPLAN_SELFTEST_DIR)/snoop_bank); $(call slice_targets,$(FLOORPLAN_SELFTEST_DIR)/snoop_slice); \
	  $(call keepout_routing,$(FLOORPLAN_SELFTEST_DIR)/snoop_slice.odb,$(FLOORPLAN_SELFTEST_DIR)/keepout_routing); } \
	  > $(FLOORPLAN_SELFTEST_DIR)/verdicts.log; \
	for fault in $(FLOORPLAN_SELFTEST_FAULTS); do \
	  grep -q "^FAIL $$fault:" $(FLOORPLAN_SELFTEST_DIR)/verdicts.log \
	    || { echo "floorplan-targets-selftest: FAIL, $$fault was not reported"; exit 1; }; \
	  echo "floorplan-targets-selftest: $$fault reported"; \
	done; \
	grep -q '^FAIL snoop_bank/utilization: \(9[0-9]\|100\)\.' $(FLOORPLAN_SELFTEST_DIR)/verdicts.log \
	  || { echo "floorplan-targets-selftest: FAIL, the filled bank did not read over 90%"; exit 1; }; \
	echo "floorplan-targets-selftest: PASS, $(words $(FLOORPLAN_SELFTEST_FAULTS)) planted faults reported"

# Chain lengths, by the scan shift simulation on the final netlists
CHAIN_DIR := $(TARGETS_DIR)/scan_shift
CHAIN_LIMIT ?= $(SCAN_SHIFT_MAX_LENGTH)
CHAIN_SETTINGS = SCAN_SHIFT_TOP_DEF=$(SLICE_DIR)/final.def SCAN_SHIFT_TOP_NETLIST=$(SLICE_DIR)/final.v \
  SCAN_SHIFT_BANK_DEF=$(BANK_DIR)/final.def SCAN_SHIFT_BANK_NETLIST=$(BANK_DIR)/final.v SCAN_SHIFT_MAX_LENGTH=$(CHAIN_LIMIT)

# One scan shift run and its verdict: $(1) folder
chain_length = mkdir -p $(1); rm -f $(1)/check.log; echo "chain-length: scan shift on the final netlists, log in $(1)/check.log"; \
  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift $(CHAIN_SETTINGS) SCAN_SHIFT_DIR=$(1) 2>&1 \
  | grep --line-buffered -E '^scan-shift: (tracing|simulating|phase [0-9]+,|FAIL|PASS)'; \
  longest=$$(sed -n 's/^scan-shift: PASS, .*longest \([0-9]*\) flops$$/\1/p' $(1)/check.log 2>/dev/null); \
  if [ -n "$$longest" ]; then \
    echo "PASS chain_length: longest chain $$longest flops over every bypass setting, limit $(CHAIN_LIMIT)"; \
  else \
    over=$$(sed -n 's/^scan-shift: FAIL longest chain has \([0-9]*\) flops.*/\1/p' $(1)/check.log 2>/dev/null); \
    echo "FAIL chain_length: $${over:+longest chain $$over flops, }scan shift failed, limit $(CHAIN_LIMIT)"; false; \
  fi

chain-length:
	@$(call chain_length,$(CHAIN_DIR))

# A limit cut below the longest chain must fail
include tests/cases/chain_length/case.mk

chain-length-selftest:
	@mkdir -p $(TARGETS_SELFTEST_DIR)
	@if ( $(call chain_length,$(TARGETS_SELFTEST_DIR)/scan_shift) ) > $(TARGETS_SELFTEST_DIR)/chain_length.log 2>&1; then \
	  echo "chain-length-selftest: FAIL, the check passed a limit of $(CHAIN_LIMIT)"; exit 1; fi
	@grep '^FAIL chain_length: longest chain [0-9]* flops' $(TARGETS_SELFTEST_DIR)/chain_length.log \
	  || { echo "chain-length-selftest: FAIL, no chain was reported over the limit"; exit 1; }
	@echo "chain-length-selftest: PASS, the check failed at a limit of $(CHAIN_LIMIT)"
chain-length-selftest: CHAIN_LIMIT = $(CHAIN_SELFTEST_LIMIT)

# Every target check, and every check on its broken input. Macro slack is timed in each grade, and the others read
# only the layout, which both grades share.
TARGET_CHECKS_GRADE := macro-slack
TARGET_CHECKS_LAYOUT := slvt-share floorplan-targets chain-length
TARGET_CHECKS := $(TARGET_CHECKS_LAYOUT) $(TARGET_CHECKS_GRADE)

check-targets:
	@failed=0; \
	for check in $(TARGET_CHECKS); do \
	  echo "check-targets: $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "check-targets: $$(( $(words $(TARGET_CHECKS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

check-targets-selftest:
	@failed=0; \
	for check in flat-timing $(TARGET_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check-selftest || failed=$$((failed + 1)); \
	done; \
	echo "check-targets-selftest: $$(( $(words $(TARGET_CHECKS)) + 1 - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# Bank port windows of the routed layout: the top's share of each kind of bank port from flat timing at SS in the
# functional modes, the bank's from the routed bank alone, and the budget in the middle of each window
# The bank's side is timed on the plain-number constraints that the hand-off writes from the mode's sign-off
# constraints. They read sign-off's slack at the inputs and rst_n, where sign-off gives no credit, and the slack
# without the credit at the outputs. Sign-off's own reading of the bank and the plain file timed alone, each in a
# session of the hand-off's check, must give the same ends within 1 ps.
PORT_WINDOWS_DIR := $(TARGETS_DIR)/port_windows
PORT_WINDOWS_MODES := func bist
PORT_WINDOWS_AGREEMENT_PS ?= 1
PORT_WINDOWS_SELFTEST_DIR := $(TARGETS_SELFTEST_DIR)/port_windows
BANK_BUDGETS := $(FLAT_BANK_SDC_DIR)/budgets$(GRADE_SUFFIX).sdc

# Bank sessions of one mode: $(1) mode, $(2) output stem
bank_handoff_settings = DESIGN=snoop_bank HANDOFF_MODE=$(1) HANDOFF_CORNER=ss \
  HANDOFF_SDC=$(FLAT_BANK_SDC_DIR)/$(1)$(GRADE_SUFFIX).sdc HANDOFF_NETLIST=$(FLAT_BANK_NETLIST) \
  HANDOFF_SPEF=$(call flat_bank_spef,SS)
bank_share_sessions = \
  $(bank_handoff_settings) HANDOFF_GRADE="$(handoff_grade_$(GRADE))" HANDOFF_OUT=$(2).sdc HANDOFF_PLAIN_OUT=$(2)_plain.sdc \
    $(TIMING_STA) flow/handoff_sdc.tcl > $(2)_sdc.log 2>&1 \
  && DESIGN=snoop_bank SHARE_MODE=$(1) SHARE_SDC=$(2)_plain.sdc SHARE_NETLIST=$(FLAT_BANK_NETLIST) \
    SHARE_SPEF=$(call flat_bank_spef,SS) SHARE_REPORT=$(2)_share.txt $(TIMING_STA) scripts/bank_port_share.tcl > $(2)_share.log 2>&1 \
  && $(bank_handoff_settings) HANDOFF_CHECK_SDC= HANDOFF_SLACKS=$(2)_signoff.slacks \
    $(TIMING_STA) flow/handoff_check.tcl > $(2)_signoff.log 2>&1 \
  && $(bank_handoff_settings) HANDOFF_CHECK_SDC=$(2)_plain.sdc HANDOFF_SLACKS=$(2)_plain.slacks \
    $(TIMING_STA) flow/handoff_check.tcl > $(2)_plain.log 2>&1

# Window table: $(1) folder of the share and slack files
port_windows = python3 -B scripts/port_windows.py --period $(GRADE_PERIOD_PS) --budgets $(BANK_BUDGETS) \
  --agreement $(PORT_WINDOWS_AGREEMENT_PS) --flat $(foreach mode,$(PORT_WINDOWS_MODES),$(FLAT_DIR)/$(mode)_SS.log) \
  --bank $(foreach mode,$(PORT_WINDOWS_MODES),$(1)/bank_$(mode)_share.txt) \
  --signoff $(foreach mode,$(PORT_WINDOWS_MODES),$(1)/bank_$(mode)_signoff.slacks) \
  --plain $(foreach mode,$(PORT_WINDOWS_MODES),$(1)/bank_$(mode)_plain.slacks)

PORT_WINDOWS_SCRIPTS := scripts/bank_port_share.tcl scripts/port_windows.py flow/handoff_sdc.tcl flow/handoff_check.tcl \
  flow/handoff_read.tcl

.PHONY: port-windows port-windows-selftest

port-windows: $(PORT_WINDOWS_SCRIPTS) $(FLAT_BANK_NETLIST) $(call flat_bank_spef,SS) $(BANK_BUDGETS)
	@mkdir -p $(PORT_WINDOWS_DIR)
	@for mode in $(PORT_WINDOWS_MODES); do \
	  test -f $(FLAT_DIR)/$${mode}_SS.log || { echo "port-windows: no flat timing log for $$mode at SS; run make flat-timing"; exit 1; }; \
	done
	@$(foreach mode,$(PORT_WINDOWS_MODES),\
	  echo "port-windows: bank side in $(mode), logs in $(PORT_WINDOWS_DIR)/bank_$(mode)_*.log"; \
	  $(call bank_share_sessions,$(mode),$(PORT_WINDOWS_DIR)/bank_$(mode)) \
	  || { for log in $(PORT_WINDOWS_DIR)/bank_$(mode)_*.log; do tail -3 $$log; done; exit 1; }; \
	  grep -h '^bank-port-share' $(PORT_WINDOWS_DIR)/bank_$(mode)_share.log;)
	@set -o pipefail; $(call port_windows,$(PORT_WINDOWS_DIR)) | tee $(PORT_WINDOWS_DIR)/windows.txt

# A share file whose every share is moved by a few ps must fail the agreement with sign-off's reading
include tests/cases/port_windows/case.mk

port-windows-selftest: scripts/port_windows.py tests/cases/port_windows/case.mk
	@mkdir -p $(PORT_WINDOWS_SELFTEST_DIR)
	@for mode in $(PORT_WINDOWS_MODES); do \
	  for file in bank_$${mode}_share.txt bank_$${mode}_signoff.slacks bank_$${mode}_plain.slacks; do \
	    test -f $(PORT_WINDOWS_DIR)/$$file || { echo "port-windows-selftest: FAIL, $(PORT_WINDOWS_DIR)/$$file is missing; run make port-windows"; exit 1; }; \
	    cp $(PORT_WINDOWS_DIR)/$$file $(PORT_WINDOWS_SELFTEST_DIR)/$$file; \
	  done; \
	done
	awk -v shift=$(PORT_WINDOWS_SELFTEST_SHIFT_PS) -f tests/cases/port_windows/shift_shares.awk \
	  $(PORT_WINDOWS_DIR)/bank_func_share.txt > $(PORT_WINDOWS_SELFTEST_DIR)/bank_func_share.txt
	@! cmp -s $(PORT_WINDOWS_DIR)/bank_func_share.txt $(PORT_WINDOWS_SELFTEST_DIR)/bank_func_share.txt \
	  || { echo "port-windows-selftest: FAIL, the share file was not doctored"; exit 1; }
	@echo "port-windows-selftest: windows with the func shares moved by $(PORT_WINDOWS_SELFTEST_SHIFT_PS) ps"
	@if $(call port_windows,$(PORT_WINDOWS_SELFTEST_DIR)) > $(PORT_WINDOWS_SELFTEST_DIR)/windows.txt 2>&1; then \
	  echo "port-windows-selftest: FAIL, the windows passed the doctored share file"; exit 1; fi
	@for kind in $(PORT_WINDOWS_SELFTEST_KINDS); do \
	  grep -q "^FAIL agreement/$$kind:" $(PORT_WINDOWS_SELFTEST_DIR)/windows.txt \
	    || { echo "port-windows-selftest: FAIL, $$kind was not reported"; tail -5 $(PORT_WINDOWS_SELFTEST_DIR)/windows.txt; exit 1; }; \
	  echo "port-windows-selftest: $$kind reported: $$(grep "^FAIL agreement/$$kind:" $(PORT_WINDOWS_SELFTEST_DIR)/windows.txt | cut -c1-160)"; \
	done
	@echo "port-windows-selftest: PASS, the doctored share file failed the agreement"
