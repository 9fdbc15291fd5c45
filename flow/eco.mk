# Revision 2.1: the patched copy, its synthesis, and the metal-only ECO on release 2.0's routed slice

ECO_TREE := $(BUILD)/eco2
ECO_DIR := $(BUILD)/snoop_slice_eco2
# Release 2.0's slice, named here in full so that a run of the own checks on the ECO, which sets SLICE_DIR to the
# ECO's folder, never takes the ECO's results for the release's
ECO_RELEASE := $(BUILD)/snoop_slice
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
# The release's own sources, named from its file list whatever RTL_LIST a run gives
ECO_RELEASE_SOURCES := $(wildcard $(filter-out +% -%,$(shell sed -e 's/\#.*//' -e 's://.*::' rtl/files.f)))
ECO_PROOF_SOURCES := $(wildcard tb/proofs/*)
ECO_COPIED := rtl/files.f $(ECO_RELEASE_SOURCES) $(TB_SOURCES) $(ECO_PROOF_SOURCES) design.json

.PHONY: eco2-tree eco2-synth eco2-proofs

eco2-tree: $(ECO_TREE)/design.json
eco2-synth: $(ECO_DIR)/synth.v

# Copy the release sources, apply the patches and point the copy's design description at the copy
$(eval $(call content_stamp,$(ECO_TREE)/stamps/tree,$(ECO_PATCHES) $(ECO_COPIED) scripts/eco_tree.py))
$(ECO_TREE)/design.json $(ECO_TREE)/files.f &: $(ECO_TREE)/stamps/tree
	@echo "eco2-tree: patching a copy in $(ECO_TREE)"
	rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_TREE)/design.json $(ECO_TREE)/files.f
	mkdir -p $(ECO_TREE)
	cp -r rtl tb design.json $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco2-tree: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --fuzz=0 -d $(ECO_TREE) < $$patch || exit 1; \
	done
	python3 -B scripts/eco_tree.py $(ECO_TREE)

# Synthesis of the patched copy, the reference of the ECO's equivalence
# The copy's RTL is made from the RTL patch and the release sources alone, so they stand for its content.
$(eval $(call content_stamp,$(ECO_DIR)/stamps/synth,tools/synth.tcl eco/rtl.patch rtl/files.f $(ECO_RELEASE_SOURCES) \
  scripts/eco_tree.py $(wildcard constraints/snoop_slice/*.sdc)))
$(ECO_DIR)/synth.v: $(ECO_DIR)/stamps/synth $(ECO_TREE)/files.f
	@mkdir -p $(@D)
	@echo "eco2-synth: log in $(@D)/synth.log"
	$(SYNTH_RUN) snoop_slice $(@D) $(SYNTH_THREADS) $(SLVT_LIMIT_PCT) $(ECO_TREE)/files.f > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }
	@grep -h '^synth:' $(@D)/synth.log

# Proofs of the revision 2.1 bench, in the patched copy's proof folder
ECO_PROOFS := stall_counter

eco2-proofs: eco2-tree
	@mkdir -p $(ECO_TREE)/proofs_out
	@for proof in $(ECO_PROOFS); do \
	  echo "eco2-proofs: $$proof, log in $(ECO_TREE)/proofs_out/$$proof.log"; \
	  test -f $(ECO_TREE)/tb/proofs/$$proof.sby || { echo "eco2-proofs: $$proof.sby is missing from the patched copy"; exit 1; }; \
	  (cd $(ECO_TREE)/tb/proofs && sby -f -d $(abspath $(ECO_TREE))/proofs_out/$$proof $$proof.sby) \
	    > $(ECO_TREE)/proofs_out/$$proof.log 2>&1; \
	  grep -q 'DONE (PASS' $(ECO_TREE)/proofs_out/$$proof.log || { tail -5 $(ECO_TREE)/proofs_out/$$proof.log; exit 1; }; \
	  echo "eco2-proofs: $$proof passes"; \
	done

# The revision 2.1 bench on release 2.0's RTL, which counts the hold-off, BIST and clear windows and reads ID
# 0x5346_0101. The tests of those windows, of the resets and of the ID must fail there, and the traffic test,
# whose count both revisions share, must pass.
ECO_RELEASE_BENCH := $(BUILD)/eco2_release_rtl
ECO_RELEASE_FAILING := stall_windows stall_resets readback
ECO_RELEASE_PASSING := stall_traffic

.PHONY: eco2-bench-release-rtl

eco2-bench-release-rtl:
	@echo "eco2-bench-release-rtl: patching the bench alone into a copy in $(ECO_RELEASE_BENCH)"
	@rm -rf $(ECO_RELEASE_BENCH) && mkdir -p $(ECO_RELEASE_BENCH)
	@cp -r rtl tb design.json $(ECO_RELEASE_BENCH)/
	@patch -p1 --quiet --no-backup-if-mismatch --fuzz=0 -d $(ECO_RELEASE_BENCH) < eco/tb.patch
	@python3 -B scripts/eco_tree.py $(ECO_RELEASE_BENCH)
	@echo "eco2-bench-release-rtl: building the bench, log in $(ECO_RELEASE_BENCH)/verilator.log"
	@files=$$(python3 -c 'import json; d = json.load(open("$(ECO_RELEASE_BENCH)/design.json")); print(" ".join(d["files"]))'); \
	bench=$$(python3 -c 'import json; d = json.load(open("$(ECO_RELEASE_BENCH)/design.json")); print(" ".join(d["bench"]["files"]))'); \
	verilator --binary --timing -Wno-fatal -j $(TB_THREADS) --timescale 1ns/1ps --top-module $(TB_TOP) \
	  --Mdir $(ECO_RELEASE_BENCH)/verilator $$files $(TB_MODELS) $$bench > $(ECO_RELEASE_BENCH)/verilator.log 2>&1 \
	  || { grep '%Error' $(ECO_RELEASE_BENCH)/verilator.log | head -20; exit 1; }
	@wrong=0; \
	for test in $(ECO_RELEASE_FAILING) $(ECO_RELEASE_PASSING); do \
	  log=$(ECO_RELEASE_BENCH)/$$test.log; \
	  $(ECO_RELEASE_BENCH)/verilator/V$(TB_TOP) +test=$$test +seed=8 +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  errors=$$(grep -c 'BENCH ERROR' $$log); \
	  case " $(ECO_RELEASE_FAILING) " in *" $$test "*) expected=fail ;; *) expected=pass ;; esac; \
	  if [ $$errors -gt 0 ] && [ $$expected = fail ]; then \
	    echo "eco2-bench-release-rtl: $$test fails on release 2.0's RTL as it must, $$errors errors, first:"; \
	    grep -m 3 'BENCH ERROR' $$log; \
	  elif [ $$errors -eq 0 ] && [ $$expected = pass ] && grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS'; then \
	    echo "eco2-bench-release-rtl: $$test passes on release 2.0's RTL as it must"; \
	  else \
	    echo "eco2-bench-release-rtl: $$test ended with $$errors errors, expected it to $$expected, see $$log"; \
	    wrong=$$((wrong + 1)); \
	  fi; \
	done; \
	test $$wrong -eq 0
