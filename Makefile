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

# Constraints that synthesis and the layout read. The bank's sign-off budgets are set from the finished layout and no
# layout session reads them, so setting them redoes no stage.
LAYOUT_SDC_snoop_bank := $(filter-out constraints/snoop_bank/budgets.sdc,$(wildcard constraints/snoop_bank/*.sdc))
LAYOUT_SDC_snoop_slice := $(wildcard constraints/snoop_slice/*.sdc)

include tools/tools.mk
include tb/tb.mk
include flow/flow.mk
include flow/backend.mk
include scripts/scripts.mk
include scripts/targets.mk
include scripts/power.mk
include flow/handoff.mk

.PHONY: model ci ci-parts ci-function ci-function-slice ci-function-bank ci-flow ci-early ci-early-bank \
	ci-early-slice ci-scripts signoff own-checks record-signoff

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
ci-function: ci-function-slice ci-function-bank
	$(ci_mark)

ci-function-slice:
	signoff run signoff/snoop_slice.toml -j $(CI_SLICE_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/slice_function

ci-function-bank:
	signoff run signoff/snoop_bank.toml -j $(CI_BANK_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/bank_function

# Bank through placement, its checks, each seen to fail on a broken copy, and its equivalence with the RTL, then the
# slice's placement against the bank's abstract and the floorplan check of both levels with its broken copies
ci-flow: place-bank check-place-bank check-place-fails check-floorplan-bank check-floorplan-slice check-floorplan-fails
	$(MAKE) --no-print-directory equivalence-bank EQUIV_NETLIST=$(BUILD)/snoop_bank/place.v EQUIV_SCAN=1
	$(ci_mark)

# Constraints of both levels before routing
ci-early: ci-early-bank ci-early-slice
	$(ci_mark)

ci-early-bank: place-bank
	signoff run signoff/snoop_bank.toml -j $(CI_EARLY_CORES) --early $(BUILD)/snoop_bank/place.def --out $(CI_OUT)/bank_early

ci-early-slice: synth-slice
	signoff run signoff/snoop_slice.toml -j $(CI_EARLY_CORES) --early $(BUILD)/snoop_slice/synth.v \
	  --out $(CI_OUT)/slice_early

# Own simulations and proofs: scan shift through every chain, no unknown control output after reset, the mutants
# that no test can reach
ci-scripts: scan-shift scan-shift-selftest four-state four-state-selftest proofs
	$(ci_mark)

# Both levels from the RTL to GDS, their whole sign-off and the project's own checks
SIGNOFF_CORES ?= 8

signoff: gds-bank views-bank gds-slice
	signoff run signoff/snoop_bank.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/snoop_bank
	signoff run signoff/snoop_slice.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/snoop_slice
	$(MAKE) own-checks

# Write the sign-off figures that the record check compares into runs/signoff.csv, after a whole run of both levels
record-signoff:
	python3 -B scripts/record_signoff.py --out runs/signoff.csv \
	  $(BUILD)/signoff/snoop_bank/report.json $(BUILD)/signoff/snoop_slice/report.json

# Own checks on the final layouts: the scan shift simulation runs on both levels' routed netlists
own-checks:
	$(MAKE) --keep-going four-state flat-timing check-targets scan-shift \
	  SCAN_SHIFT_TOP_DEF=$(BUILD)/snoop_slice/final.def SCAN_SHIFT_TOP_NETLIST=$(BUILD)/snoop_slice/final.v \
	  SCAN_SHIFT_BANK_DEF=$(BUILD)/snoop_bank/final.def SCAN_SHIFT_BANK_NETLIST=$(BUILD)/snoop_bank/final.v
