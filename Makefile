# Snoop filter slice

SHELL := /bin/bash
.DEFAULT_GOAL := ci

BUILD ?= build
CI_OUT := $(BUILD)/ci

# A recipe that fails leaves no target behind, which a later run would take as up to date
.DELETE_ON_ERROR:

# Stages are redone when the content of their inputs changes, not their dates. The targets of a stage depend on a
# stamp that holds the hash of its inputs, and the helper rewrites the stamp only when that hash changes, so a
# checkout with new file dates rebuilds nothing. Further inputs can be added as prerequisites of the stamp.
# $(1) stamp, $(2) inputs
define content_stamp
$(1): $(2) FORCE
	@scripts/content_stamp.sh $$@ $$(filter-out FORCE,$$^)
endef

FORCE:

# Constraints that synthesis and the layout read. The sign-off modes of both grades, and the bank's sign-off budgets,
# which are set from the finished layout, are read by no layout session, so changing them redoes no stage.
LAYOUT_SDC_snoop_bank := $(addprefix constraints/snoop_bank/,flow.sdc clocks.sdc flow_budgets.sdc ports.sdc)
LAYOUT_SDC_snoop_slice := $(addprefix constraints/snoop_slice/,flow.sdc clocks.sdc ports.sdc)

include tools/tools.mk
include tb/tb.mk
include flow/flow.mk
include flow/backend.mk
include scripts/scripts.mk
include scripts/targets.mk
include scripts/power.mk
include flow/release.mk
include flow/handoff.mk

.PHONY: model ci ci-parts ci-function ci-function-bank ci-flow ci-early ci-early-bank ci-early-slice \
	ci-early-bank-850 ci-early-slice-850 ci-function-850 ci-function-rel ci-scripts signoff record-signoff

# Protocol models, outside CI
model:
	$(MAKE) -C model

# CI parts, run side by side in one make, so that no file is built by two processes at once. Each part that passes
# leaves a mark, and the closing line counts the marks.
CI_PARTS := ci-function ci-flow ci-early ci-scripts
CI_PASSED := $(CI_OUT)/passed
CI_JOBS ?= 5
CI_THREADS ?= 1
CI_SLICE_CORES ?= 3
CI_BANK_CORES ?= 2
CI_EARLY_CORES ?= 1
ci_mark = @mkdir -p $(CI_PASSED) && touch $(CI_PASSED)/$@

ci:
	@rm -rf $(CI_PASSED) && mkdir -p $(CI_PASSED)
	@$(MAKE) --no-print-directory --keep-going -j $(CI_JOBS) --output-sync=target \
	  PNR_THREADS=$(CI_THREADS) SYNTH_THREADS=$(CI_THREADS) EQUIV_THREADS=$(CI_THREADS) SIM_THREADS=$(CI_THREADS) \
	  ci-parts; \
	passed=0; failed=0; missed=; \
	for part in $(CI_PARTS); do \
	  if [ -e $(CI_PASSED)/$$part ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); missed="$$missed $$part"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed$${missed:+ (failed:$$missed)}"; \
	test $$failed -eq 0

ci-parts: $(CI_PARTS)

# Testbench at both levels, its coverage and mutants, one level a process. The sign-off command's mutant runner once
# met a script of its own still open for writing ("Text file busy") at four cores in one process, so each level
# gets fewer cores and the two run side by side.
ci-function: ci-function-bank ci-function-850 ci-function-rel
	$(ci_mark)

ci-function-bank:
	signoff run signoff/snoop_bank.toml -j $(CI_BANK_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/bank_function

# Release 3.4's bench, coverage and mutants on the patched copy, and its 850 MHz description
ci-function-rel: rel-tree
	signoff run signoff/$(REL_LEVEL).toml -j $(CI_SLICE_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/rel_function
	signoff run signoff/$(REL_LEVEL)_850.toml -j 1 --only lock,design --out $(CI_OUT)/rel_850_function

# The 850 MHz grade shares the bench and its runs, so only its descriptions are read
ci-function-850:
	signoff run signoff/snoop_bank_850.toml -j 1 --only lock,design --out $(CI_OUT)/bank_850_function

# Bank through placement, its checks, each seen to fail on a broken copy, and its equivalence with the RTL, then
# release 3.4's slice placed against the bank's abstract and the floorplan check of both levels with its broken copies
ci-flow: place-bank check-place-bank check-place-fails check-floorplan-bank rel-synth
	$(MAKE) --no-print-directory equivalence-bank EQUIV_NETLIST=$(BUILD)/snoop_bank/place.v EQUIV_SCAN=1
	$(MAKE) --no-print-directory check-floorplan-slice check-floorplan-fails
	$(ci_mark)

# Constraints of both levels in both grades before routing
ci-early: ci-early-bank ci-early-slice ci-early-bank-850 ci-early-slice-850
	$(ci_mark)

ci-early-bank: place-bank
	signoff run signoff/snoop_bank.toml -j $(CI_EARLY_CORES) --early $(BUILD)/snoop_bank/place.def --out $(CI_OUT)/bank_early

ci-early-slice: rel-synth
	signoff run signoff/$(REL_LEVEL).toml -j $(CI_EARLY_CORES) --early $(REL_DIR)/synth.v --out $(CI_OUT)/slice_early

ci-early-bank-850: place-bank
	signoff run signoff/snoop_bank_850.toml -j $(CI_EARLY_CORES) --early $(BUILD)/snoop_bank/place.def \
	  --out $(CI_OUT)/bank_850_early

ci-early-slice-850: rel-synth
	signoff run signoff/$(REL_LEVEL)_850.toml -j $(CI_EARLY_CORES) --early $(REL_DIR)/synth.v \
	  --out $(CI_OUT)/slice_850_early

# Own simulations and proofs: scan shift through every chain, no unknown control output after reset, the mutants
# that no test can reach, the 850 MHz design descriptions against the 1.0 GHz ones, the scripts' commands against
# OpenROAD's, and release 3.4's four-state run on the patched RTL and its bench on earlier RTL
ci-scripts: scan-shift scan-shift-selftest four-state four-state-selftest proofs grade-designs-check grade-designs-selftest \
	tool-commands tool-commands-selftest rel-four-state rel-four-state-selftest rel-bench-earlier
	$(ci_mark)

# The bank of release 3.0 and the slice of release 3.4 from the RTL to GDS, their whole sign-off in both grades and
# the project's own checks on the slice. Release 3.0's slice is routed too, since release 3.4's pins are held to its
# DEF. The grades judge the same layouts and run side by side, each bank before its slice, whose power counts the
# bank's run of that grade.
SIGNOFF_CORES ?= 7

signoff: gds-bank views-bank pin-slice rel-gds rel-views
	$(MAKE) --no-print-directory -j 2 --output-sync=target $(addprefix signoff-grade-,$(GRADES))
	$(MAKE) own-checks-rel

signoff-grade-%:
	signoff run signoff/snoop_bank$(grade_suffix_$*).toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/snoop_bank$(grade_suffix_$*)
	signoff run signoff/$(REL_LEVEL)$(grade_suffix_$*).toml -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/$(REL_LEVEL)$(grade_suffix_$*)

# Write the sign-off figures that the record check compares into runs/signoff.csv, after a whole run of the bank and
# the slice in both grades
record-signoff:
	python3 -B scripts/record_signoff.py --out runs/signoff.csv \
	  $(foreach grade,$(GRADES),$(foreach level,snoop_bank $(REL_LEVEL),$(BUILD)/signoff/$(level)$(grade_suffix_$(grade))/report.json))

# Own checks on the final layouts, which own-checks-rel (flow/release.mk) runs on release 3.4's slice with the bank.
# Each group that passes leaves a mark here.
OWN_CHECKS_OUT := $(BUILD)/own_checks
