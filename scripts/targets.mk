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

# Parasitics of a level at a corner, from the grade's sign-off run, so that flat timing reads what sign-off judged.
# The flow's own extraction reads the top's clock about 7 ps earlier, so a run without sign-off's files stops.
# FLAT_TOP_SPEF and FLAT_BANK_SPEF replace them at every corner.
level_spef = $(SIGNOFF_OUT)/$(1)$(GRADE_SUFFIX)/parasitics/$(2).spef
SLICE_SIGNOFF_NAME ?= snoop_slice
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

# Constraint file of a mode in this grade. Scan shift runs at 10 ns in both grades.
mode_sdc = $(if $(filter shift,$(1)),$(1).sdc,$(1)$(GRADE_SUFFIX).sdc)

# One flat session: $(1) mode, $(2) corner, $(3) timing or macros, $(4) output stem, $(5) more settings
flat_session = set -o pipefail; \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECK=$(3) FLAT_BANKS="$(FLAT_BANKS)" FLAT_LIBERTY="$(call flat_liberty,$(2))" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
  FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) FLAT_BANK_SPEF=$(call flat_bank_spef,$(2)) \
  FLAT_TOP_SDC=$(FLAT_TOP_SDC_DIR)/$(call mode_sdc,$(1)) FLAT_BANK_SDC=$(FLAT_BANK_SDC_DIR)/$(call mode_sdc,$(1)) \
  FLAT_SLACK_LIMIT=$(FLAT_SLACK_LIMIT) FLAT_CLOCK_BALANCE_PS=$(FLAT_CLOCK_BALANCE_PS) \
  FLAT_CLOCK_INSERTION_PS=$(FLAT_CLOCK_INSERTION_PS) FLAT_MACRO_MARGIN=$(MACRO_MARGIN_PS) FLAT_MACRO_CELLS="$(FLAT_MACRO_CELLS)" \
  FLAT_MACRO_COUNT=$(FLAT_MACRO_COUNT) FLAT_SCAN_PORTS="$(FLAT_SCAN_PORTS)" FLAT_REPORT=$(4).rpt $(5) \
  $(PNR_RUN) scripts/flat_timing.tcl 2>&1 | tee $(4).log | grep --line-buffered -E '^(PASS|FAIL|flat-timing|  |Error|\[ERROR)' \
  && { ! grep -E '$(PNR_UNMATCHED)' $(4).log || { echo "FAIL constraints/messages: the timer found names that match nothing"; false; }; }

FLAT_INPUTS := scripts/flat_timing.tcl $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) \
  $(foreach corner,$(FLAT_CORNERS),$(call flat_top_spef,$(corner)) $(call flat_bank_spef,$(corner))) \
  $(wildcard $(FLAT_TOP_SDC_DIR)/*.sdc $(FLAT_BANK_SDC_DIR)/*.sdc)

flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  echo "flat-timing: $(mode) at $(corner), log in $(FLAT_DIR)/$(mode)_$(corner).log"; \
	  ( $(call flat_session,$(mode),$(corner),timing,$(FLAT_DIR)/$(mode)_$(corner)) ) || failed=$$((failed + 1));)) \
	echo "flat-timing: $$(( $(words $(FLAT_MODES)) * $(words $(FLAT_CORNERS)) - failed )) sessions passed, $$failed failed"; \
	test $$failed -eq 0

# Doctored copies of both levels' constraints, each with a case analysis on a missing pin and the bank's with its
# input and output budgets cut, and a raised slack limit must fail on each of these
FLAT_SELFTEST_DIR := $(TARGETS_SELFTEST_DIR)/flat
FLAT_SELFTEST_CASES := tests/cases/flat_timing
include $(FLAT_SELFTEST_CASES)/case.mk

flat-timing-selftest: $(FLAT_INPUTS) $(wildcard $(FLAT_SELFTEST_CASES)/*)
	@mkdir -p $(FLAT_SELFTEST_DIR)/snoop_slice $(FLAT_SELFTEST_DIR)/snoop_bank
	python3 -B scripts/inline_sdc.py $(FLAT_TOP_SDC_DIR)/$(call mode_sdc,func) > $(FLAT_SELFTEST_DIR)/snoop_slice/func_inlined.sdc
	python3 -B scripts/inline_sdc.py $(FLAT_BANK_SDC_DIR)/$(call mode_sdc,func) > $(FLAT_SELFTEST_DIR)/snoop_bank/func_inlined.sdc
	sed -f $(FLAT_SELFTEST_CASES)/snoop_slice_func.sed $(FLAT_SELFTEST_DIR)/snoop_slice/func_inlined.sdc > $(FLAT_SELFTEST_DIR)/snoop_slice/func.sdc
	sed -f $(FLAT_SELFTEST_CASES)/snoop_bank_func.sed $(FLAT_SELFTEST_DIR)/snoop_bank/func_inlined.sdc > $(FLAT_SELFTEST_DIR)/snoop_bank/func.sdc
	@! cmp -s $(FLAT_SELFTEST_DIR)/snoop_slice/func_inlined.sdc $(FLAT_SELFTEST_DIR)/snoop_slice/func.sdc \
	  || { echo "flat-timing-selftest: FAIL, the slice's constraints have no case analysis to break"; exit 1; }
	@! cmp -s $(FLAT_SELFTEST_DIR)/snoop_bank/func_inlined.sdc $(FLAT_SELFTEST_DIR)/snoop_bank/func.sdc \
	  || { echo "flat-timing-selftest: FAIL, the bank's constraints have no budgets to cut"; exit 1; }
	@echo "flat-timing-selftest: func at SS with the doctored constraints, log in $(FLAT_SELFTEST_DIR)/func_SS.log"
	@if ( $(call flat_session,func,SS,timing,$(FLAT_SELFTEST_DIR)/func_SS,FLAT_TOP_SDC=$(FLAT_SELFTEST_DIR)/snoop_slice/func.sdc \
	  FLAT_BANK_SDC=$(FLAT_SELFTEST_DIR)/snoop_bank/func.sdc FLAT_SLACK_LIMIT=$(FLAT_SELFTEST_SLACK_LIMIT) \
	  FLAT_CLOCK_INSERTION_PS=$(FLAT_SELFTEST_INSERTION_PS)) ) \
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

# Setup slack of at least 60 ps into and out of every macro pin, functional mode at SS, flat for the banks' macros
MACRO_DIR := $(TARGETS_DIR)/macros

macro-slack: $(FLAT_INPUTS)
	@mkdir -p $(MACRO_DIR)
	@echo "macro-slack: func at SS, log in $(MACRO_DIR)/func_SS.log"
	@$(call flat_session,func,SS,macros,$(MACRO_DIR)/func_SS)

# A limit raised above the clock period must fail at every macro
include tests/cases/macro_slack/case.mk

macro-slack-selftest: $(FLAT_INPUTS) tests/cases/macro_slack/case.mk
	@mkdir -p $(TARGETS_SELFTEST_DIR)/macros
	@echo "macro-slack-selftest: func at SS with a limit of $(MACRO_SELFTEST_MARGIN_PS) ps, log in $(TARGETS_SELFTEST_DIR)/macros/func_SS.log"
	@if ( $(call flat_session,func,SS,macros,$(TARGETS_SELFTEST_DIR)/macros/func_SS,FLAT_MACRO_MARGIN=$(MACRO_SELFTEST_MARGIN_PS)) ) \
	  > /dev/null; then \
	  echo "macro-slack-selftest: FAIL, the check passed a limit of $(MACRO_SELFTEST_MARGIN_PS) ps"; exit 1; fi
	@count=$$(grep -c '^FAIL macro_slack/' $(TARGETS_SELFTEST_DIR)/macros/func_SS.log); \
	test "$$count" -eq $(FLAT_MACRO_COUNT) \
	  || { echo "macro-slack-selftest: FAIL, $$count of $(FLAT_MACRO_COUNT) macros reported"; exit 1; }; \
	echo "macro-slack-selftest: PASS, all $$count macros reported below a limit of $(MACRO_SELFTEST_MARGIN_PS) ps"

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
PORT_WINDOWS_DIR := $(TARGETS_DIR)/port_windows
PORT_WINDOWS_MODES := func bist

.PHONY: port-windows

port-windows:
	@mkdir -p $(PORT_WINDOWS_DIR)
	@for mode in $(PORT_WINDOWS_MODES); do \
	  test -f $(FLAT_DIR)/$${mode}_SS.log || { echo "port-windows: no flat timing log for $$mode at SS; run make flat-timing"; exit 1; }; \
	  echo "port-windows: bank shares in $$mode, log in $(PORT_WINDOWS_DIR)/bank_$$mode.log"; \
	  DESIGN=snoop_bank SHARE_MODE=$$mode SHARE_SDC=$(FLAT_BANK_SDC_DIR)/$${mode}$(GRADE_SUFFIX).sdc \
	    SHARE_SPEF=$(call flat_bank_spef,SS) SHARE_REPORT=$(PORT_WINDOWS_DIR)/bank_$$mode.txt \
	    $(PNR_RUN) scripts/bank_port_share.tcl > $(PORT_WINDOWS_DIR)/bank_$$mode.log 2>&1 \
	    || { tail -5 $(PORT_WINDOWS_DIR)/bank_$$mode.log; exit 1; }; \
	done
	python3 -B scripts/port_windows.py --period $(GRADE_PERIOD_PS) --flat $(foreach mode,$(PORT_WINDOWS_MODES),$(FLAT_DIR)/$(mode)_SS.log) \
	  --bank $(foreach mode,$(PORT_WINDOWS_MODES),$(PORT_WINDOWS_DIR)/bank_$(mode).txt) | tee $(PORT_WINDOWS_DIR)/windows.txt
