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

include tools/tools.mk
include tb/tb.mk
include flow/flow.mk
include flow/backend.mk
include scripts/scripts.mk
include scripts/targets.mk

.PHONY: model ci ci-function ci-flow ci-early ci-scripts signoff own-checks

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Testbench at both levels, its coverage and mutants. These run on one core, because with several the sign-off
# command's mutant runner once met a script of its own still open for writing ("Text file busy").
ci-function:
	signoff run signoff/snoop_slice.toml -j 1 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/slice_function
	signoff run signoff/snoop_bank.toml -j 1 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bank_function

# Bank through placement, its checks, each seen to fail on a broken copy, and its equivalence with the RTL
ci-flow: place-bank check-place-bank check-place-fails check-floorplan-bank
	$(MAKE) equivalence-bank EQUIV_NETLIST=$(BUILD)/snoop_bank/place.v EQUIV_SCAN=1

# Constraints of both levels before routing
ci-early: synth-slice place-bank
	signoff run signoff/snoop_bank.toml --early $(BUILD)/snoop_bank/place.def --out $(CI_OUT)/bank_early
	signoff run signoff/snoop_slice.toml --early $(BUILD)/snoop_slice/synth.v --out $(CI_OUT)/slice_early

# Own simulations: scan shift through every chain, no unknown control output after reset
ci-scripts:
	$(MAKE) scan-shift scan-shift-selftest four-state four-state-selftest

ci: ci-function ci-flow ci-early ci-scripts
	@echo "ci: 4 passed, 0 failed"

# Both levels from the RTL to GDS, their whole sign-off, then the project's own checks
SIGNOFF_CORES ?= 8

signoff: gds-bank views-bank gds-slice
	signoff run signoff/snoop_bank.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/snoop_bank
	signoff run signoff/snoop_slice.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/snoop_slice
	$(MAKE) own-checks

own-checks:
	$(MAKE) four-state flat-timing check-targets
