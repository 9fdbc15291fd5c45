# Testbench targets

TB_TOP := tb_snoop_slice
TB_SOURCES := tb/snoop_model.sv tb/tb_pkg.sv tb/hn_agent.sv tb/mesh_agent.sv tb/apb_master.sv tb/tb_snoop_slice.sv
TB_BUILD := $(BUILD)/tb
TB_THREADS ?= 2
TB_PLUSARGS := $(BUILD)/tb/plusargs.txt
TEST ?= stream
SEED ?= 1
PERIOD_NS ?= 1.0
tb_comma := ,

# Design files from design.json, then the macro and kit-cell simulation models
TB_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_EXTRA_MODELS ?= $(KIT_SEQ_MODEL)
TB_MODELS := $(wildcard sim/models/*.v) $(TB_EXTRA_MODELS)
TB_FILES = $(TB_DESIGN_FILES) $(TB_MODELS) $(TB_SOURCES)
TB_BINARY := $(call SIM_BINARY,$(TB_BUILD)/bench,$(TB_TOP))

.PHONY: sim sim-all sim-four-state tb-build

tb-build: $(TB_BINARY)

# Build the bench in two states
$(TB_BINARY): design.json $(TB_FILES)
	$(if $(SIM_BUILD),,$(error SIM_BUILD is not defined by the tool include))
	@mkdir -p $(TB_BUILD)
	@echo "tb-build: log in $(TB_BUILD)/bench.log"
	$(call SIM_BUILD,$(TB_BUILD)/bench,$(TB_TOP),$(TB_THREADS),$(TB_FILES)) > $(TB_BUILD)/bench.log 2>&1 \
	  || { grep '$(SIM_BUILD_ERROR)' $(TB_BUILD)/bench.log | head -20; exit 1; }

# One run: make sim TEST=stream SEED=1
sim: $(TB_BINARY)
	@set -o pipefail; log=$(TB_BUILD)/$(subst $(tb_comma),_,$(TEST))_$(SEED).log; \
	echo "sim: test $(TEST), seed $(SEED), log in $$log"; \
	$(TB_BINARY) +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) | tee $$log | grep -E 'FIGURE|BENCH|test .* (begins|ends)'; \
	grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS'

# Every run of the bench, with the plusargs that the sign-off configuration lists
$(TB_PLUSARGS): design.json
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@

sim-all: $(TB_BINARY) $(TB_PLUSARGS)
	@passed=0; failed=0; run=0; \
	while read -r args; do \
	  run=$$((run + 1)); log=$(TB_BUILD)/run_$$run.log; \
	  $(TB_BINARY) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS'; then \
	    passed=$$((passed + 1)); echo "sim-all: $$args passed"; \
	  else \
	    failed=$$((failed + 1)); echo "sim-all: $$args FAILED, see $$log"; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done < $(TB_PLUSARGS); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# One run in the four-state simulator; the command line comes from the tool include
$(TB_BUILD)/files.f: design.json $(TB_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $(TB_FILES) > $@

sim-four-state: $(TB_BUILD)/files.f
	$(if $(SIM_FOUR_STATE),,$(error SIM_FOUR_STATE is not defined by the tool include))
	@set -o pipefail; log=$(TB_BUILD)/four_state_$(subst $(tb_comma),_,$(TEST))_$(SEED).log; \
	echo "sim-four-state: test $(TEST), seed $(SEED), log in $$log"; \
	$(call SIM_FOUR_STATE,$(TB_BUILD)/files.f,$(TB_TOP),$(SEED),$(call SIM_RANDOM_START,$(SEED),snoop_slice) +test=$(TEST) +period_ns=$(PERIOD_NS)) | tee $$log | \
	  grep -E 'FIGURE|BENCH|test .* (begins|ends)'; \
	tail -1 $$log | grep -qx 'BENCH PASS'

# Proofs that the bank's two clear conditions never act in the slice, that an entry's fields load
# only while nothing reads them, that slice mutant 18 cannot change the response port, and that
# mutant 8 of the second draw cannot change a port in the functional modes
PROOFS := slice_clear bank_clear entry_gate bank_first_response slice_first_grant stall_counter apb_start
PROOF_MUTANT := $(TB_BUILD)/proofs/slice_arbiter_mutant.v
PROOF_MUTANT_PATCH := tests/cases/proofs/slice_arbiter_mutant.patch
PROOF_APB_MUTANT := $(TB_BUILD)/proofs/slice_apb_mutant.v
PROOF_APB_MUTANT_PATCH := tests/cases/proofs/slice_apb_mutant.patch

.PHONY: proofs

# Mutant 18 resets the response egress's round-robin pointer to 2. The proof reads this copy
# next to its own work folder. Patch refuses an output path through the build folder's link, so
# the copy is written to standard output.
$(PROOF_MUTANT): rtl/top/slice_arbiter.v $(PROOF_MUTANT_PATCH)
	@mkdir -p $(@D)
	@patch --quiet --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --output=- $< $(PROOF_MUTANT_PATCH) > $@.tmp \
	  || { echo "proofs: $(PROOF_MUTANT_PATCH) no longer applies to $<, mutant 18 not made"; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

# Mutant 8 of the second draw loads the APB block's start flag with 1 while an answer is held
$(PROOF_APB_MUTANT): rtl/top/slice_apb.v $(PROOF_APB_MUTANT_PATCH)
	@mkdir -p $(@D)
	@patch --quiet --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --output=- $< $(PROOF_APB_MUTANT_PATCH) > $@.tmp \
	  || { echo "proofs: $(PROOF_APB_MUTANT_PATCH) no longer applies to $<, mutant 8 not made"; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

proofs: $(PROOF_MUTANT) $(PROOF_APB_MUTANT)
	@mkdir -p $(TB_BUILD)/proofs
	@for proof in $(PROOFS); do \
	  echo "proofs: $$proof, log in $(TB_BUILD)/proofs/$$proof.log"; \
	  (cd tb/proofs && sby -f -d $(abspath $(TB_BUILD))/proofs/$$proof $$proof.sby) > $(TB_BUILD)/proofs/$$proof.log 2>&1; \
	  grep -q 'DONE (PASS' $(TB_BUILD)/proofs/$$proof.log || { tail -5 $(TB_BUILD)/proofs/$$proof.log; exit 1; }; \
	  echo "proofs: $$proof passes"; \
	done
