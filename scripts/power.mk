# Power breakdown and clock tree report

.PHONY: power-breakdown power-breakdown-selftest clock-report

# Layouts and sign-off runs to read, by default this build's. Another build, such as a copy of an earlier release,
# is given as POWER_BUILD, and a slice run under another name as POWER_SLICE_NAME. GRADE picks the grade's runs.
POWER_BUILD ?= $(or $(BUILD),build)
POWER_SIGNOFF ?= $(POWER_BUILD)/signoff
POWER_SLICE_NAME ?= $(REL_LEVEL)
POWER_DIR ?= $(or $(BUILD),build)/power$(GRADE_SUFFIX)
POWER_TOLERANCE_PCT ?= 0.5
POWER_LEVELS := snoop_bank snoop_slice

power_layout_snoop_bank = $(POWER_BUILD)/snoop_bank
power_layout_snoop_slice = $(POWER_BUILD)/$(POWER_SLICE_NAME)
power_run_snoop_bank = $(POWER_SIGNOFF)/snoop_bank$(GRADE_SUFFIX)
power_run_snoop_slice = $(POWER_SIGNOFF)/$(POWER_SLICE_NAME)$(GRADE_SUFFIX)
power_blocks_snoop_bank =
power_blocks_snoop_slice = --block snoop_bank=$(power_run_snoop_bank)/report.json

# Split session and sums of one level: $(1) level, $(2) output folder, $(3) sign-off run folder for the sums
power_split = mkdir -p $(2) && echo "power-breakdown $(1): split session, log in $(2)/split.log" && \
  POWER_RUN=$(power_run_$(1)) POWER_DB=$(power_layout_$(1))/final.odb POWER_TABLE=$(2)/split.tsv \
  $(PNR_RUN) scripts/power/split.tcl > $(2)/split.log 2>&1 \
  || { grep -E '^(FAIL|Error)' $(2)/split.log || tail -5 $(2)/split.log; false; }
power_sums = python3 -B scripts/power/breakdown.py --level $(1) --split $(2)/split.tsv --run $(3) \
  --limits signoff/$(1)$(GRADE_SUFFIX).limits.toml $(power_blocks_$(1)) --tolerance-pct $(POWER_TOLERANCE_PCT) --out $(2)/breakdown.rpt

power-breakdown:
	@failed=0; \
	$(foreach level,$(POWER_LEVELS),\
	  { $(call power_split,$(level),$(POWER_DIR)/$(level)) && \
	    $(call power_sums,$(level),$(POWER_DIR)/$(level),$(power_run_$(level))); } || failed=$$((failed + 1));) \
	echo "power-breakdown: $$(( $(words $(POWER_LEVELS)) - failed )) levels passed, $$failed failed"; \
	test $$failed -eq 0

# A bank run whose power_mw is raised and a split table with a value that is no number must both fail
POWER_SELFTEST_DIR := $(POWER_DIR)/selftest
POWER_SELFTEST_CASES := tests/cases/power_breakdown

power-breakdown-selftest: $(wildcard $(POWER_SELFTEST_CASES)/*)
	@rm -rf $(POWER_SELFTEST_DIR) && mkdir -p $(POWER_SELFTEST_DIR)/run
	@$(call power_split,snoop_bank,$(POWER_SELFTEST_DIR))
	sed -f $(POWER_SELFTEST_CASES)/raise_power.sed $(power_run_snoop_bank)/report.json > $(POWER_SELFTEST_DIR)/run/report.json
	ln -s $(realpath $(power_run_snoop_bank))/power $(POWER_SELFTEST_DIR)/run/power
	@! cmp -s $(power_run_snoop_bank)/report.json $(POWER_SELFTEST_DIR)/run/report.json \
	  || { echo "power-breakdown-selftest: FAIL, the report has no power_mw to raise"; exit 1; }
	@echo "power-breakdown-selftest: sums against the raised power_mw"
	@if $(call power_sums,snoop_bank,$(POWER_SELFTEST_DIR),$(POWER_SELFTEST_DIR)/run) > $(POWER_SELFTEST_DIR)/raised.log; then \
	  echo "power-breakdown-selftest: FAIL, the sums passed a raised power_mw"; exit 1; fi
	@for fault in sum stated; do \
	  grep "^FAIL snoop_bank/$$fault:" $(POWER_SELFTEST_DIR)/raised.log \
	    || { echo "power-breakdown-selftest: FAIL, $$fault was not reported"; exit 1; }; \
	done
	sed -f $(POWER_SELFTEST_CASES)/break_table.sed $(POWER_SELFTEST_DIR)/split.tsv > $(POWER_SELFTEST_DIR)/broken.tsv
	@echo "power-breakdown-selftest: sums of the broken table"
	@if python3 -B scripts/power/breakdown.py --level snoop_bank --split $(POWER_SELFTEST_DIR)/broken.tsv \
	  --run $(power_run_snoop_bank) --limits signoff/snoop_bank.limits.toml --out $(POWER_SELFTEST_DIR)/broken.rpt \
	  > $(POWER_SELFTEST_DIR)/broken.log; then \
	  echo "power-breakdown-selftest: FAIL, the sums passed a broken table"; exit 1; fi
	@grep "^FAIL snoop_bank/input: .* is not a number" $(POWER_SELFTEST_DIR)/broken.log \
	  || { echo "power-breakdown-selftest: FAIL, the broken value was not named"; exit 1; }
	@echo "power-breakdown-selftest: PASS, the breakdown failed on both bad inputs"

# Clock trees of both levels at SS and FF with the sign-off parasitics
CLOCK_REPORT_DIR ?= $(or $(BUILD),build)/clock_report
CLOCK_CORNERS := ss ff

# One level at one corner: $(1) level, $(2) corner, $(3) settings
clock_session = echo "clock-report: $(1) at $(2), log in $(CLOCK_REPORT_DIR)/$(1)_$(2).log"; \
  DESIGN=$(1) RESULTS=$(power_layout_$(1)) FLOW_SDC=constraints/$(1)/func.sdc CLOCK_CORNER=$(2) \
  CLOCK_SPEF=$(power_run_$(1))/parasitics/$(shell echo $(2) | tr a-z A-Z).spef \
  CLOCK_REPORT=$(CLOCK_REPORT_DIR)/$(1)_$(2).rpt $(3) \
  $(PNR_RUN) scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/$(1)_$(2).log 2>&1 \
  && sed 's/^/  /' $(CLOCK_REPORT_DIR)/$(1)_$(2).rpt

clock_settings_snoop_bank =
clock_settings_snoop_slice = BANK_VIEWS=$(power_layout_snoop_bank) BANK_RESULTS=$(power_layout_snoop_bank)

clock-report:
	@mkdir -p $(CLOCK_REPORT_DIR)
	@failed=0; \
	$(foreach level,$(POWER_LEVELS),$(foreach corner,$(CLOCK_CORNERS),\
	  ( $(call clock_session,$(level),$(corner),$(clock_settings_$(level))) ) \
	  || { grep -E '^(FAIL|Error)' $(CLOCK_REPORT_DIR)/$(level)_$(corner).log; failed=$$((failed + 1)); };)) \
	echo "clock-report: $$(( $(words $(POWER_LEVELS)) * $(words $(CLOCK_CORNERS)) - failed )) sessions passed, $$failed failed"; \
	test $$failed -eq 0
