# Release 3.4 of the slice: a copy of the frozen RTL and bench with the revision patches applied, synthesized and laid
# out by the level flow in a folder of its own (REL_DIR, named in flow/flow.mk). The bank is release 3.0's.

REL_RTL_PATCHES := eco/rtl.patch eco/rtl_3.4.patch
REL_TB_PATCHES := eco/tb.patch eco/tb_3.4.patch
REL_PATCHES := $(REL_RTL_PATCHES) $(REL_TB_PATCHES)
# The frozen sources, named from their file list whatever RTL_LIST a run gives
REL_FROZEN_SOURCES := $(wildcard $(filter-out +% -%,$(shell sed -e 's/\#.*//' -e 's://.*::' rtl/files.f)))
REL_COPIED := rtl/files.f $(REL_FROZEN_SOURCES) $(TB_SOURCES) $(wildcard tb/proofs/*) design.json

.PHONY: rel-tree rel-synth rel-place rel-route rel-gds rel-views rel-picture

rel-tree: $(REL_TREE)/design.json
rel-synth: $(REL_DIR)/synth.v
rel-place: $(REL_DIR)/place.def
rel-route: $(REL_DIR)/final.def
rel-gds: $(REL_DIR)/final.gds
REL_VIEWS := $(call level_views,snoop_slice,$(REL_DIR))
rel-views: $(REL_VIEWS)

# Copy the frozen sources, apply the patches in order and point the copy's design description at the copy
# $(1) folder, $(2) patches
patched_copy = rm -rf $(1)/rtl $(1)/tb $(1)/design.json $(1)/designs $(1)/files.f && mkdir -p $(1) \
  && cp -r rtl tb design.json $(1)/ \
  && $(foreach patch,$(2),echo "patched copy $(1): applying $(patch)" \
    && patch -p1 --no-backup-if-mismatch --fuzz=0 -d $(1) < $(patch) &&) python3 -B scripts/eco_tree.py $(1)

$(eval $(call content_stamp,$(REL_TREE)/stamps/tree,$(REL_PATCHES) $(REL_COPIED) scripts/eco_tree.py scripts/grade_designs.py))
$(REL_TREE)/design.json $(REL_TREE)/designs/snoop_slice_850.json $(REL_TREE)/files.f &: $(REL_TREE)/stamps/tree
	@echo "rel-tree: patching a copy in $(REL_TREE)"
	$(call patched_copy,$(REL_TREE),$(REL_PATCHES))

# Synthesis of the patched copy. The copy's RTL is made from the RTL patches and the frozen sources alone, so they
# stand for its content.
$(eval $(call content_stamp,$(REL_DIR)/stamps/synth,tools/synth.tcl $(REL_RTL_PATCHES) rtl/files.f $(REL_FROZEN_SOURCES) \
  scripts/eco_tree.py $(LAYOUT_SDC_snoop_slice) constraints/snoop_bank/flow_budgets.sdc))
$(REL_DIR)/synth.v: $(REL_DIR)/stamps/synth | $(REL_TREE)/files.f
	@mkdir -p $(@D)
	@echo "rel-synth: log in $(@D)/synth.log"
	$(SYNTH_RUN) snoop_slice $(@D) $(SYNTH_THREADS) $(SLVT_LIMIT_PCT) $(REL_TREE)/files.f > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }
	@grep -h '^synth:\|FLOW-040' $(@D)/synth.log

# The level flow from the floorplan to the views and GDS, with release 3.0's bank. The home-node pins along the west
# edge are placed where release 3.0 has them, from a table of its routed DEF, so that every pin stays where it was.
REL_WEST_PINS := flow/snoop_slice/west_pins_3.0.tcl
$(eval $(call level_rules,snoop_slice,$(REL_DIR)))
$(REL_DIR)/stamps/1_floorplan: $(REL_WEST_PINS)
$(REL_DIR)/1_floorplan.odb: export SLICE_WEST_PINS := $(REL_WEST_PINS)
$(eval $(call backend_rules,snoop_slice,$(REL_DIR)))
$(eval $(call gds_rule,snoop_slice,$(ASAP7_PLATFORM)/lef/fakeregfile_128x64.lef $(BANK_DIR)/snoop_bank.lef,$(BANK_DIR)/final.gds,$(REL_DIR)))

# Four-state simulation of the patched RTL, which also checks that the owed-grant count is known as the synchronized
# reset releases, and its self-test: a copy of the patched query engine without the count's reset must fail it
REL_RTL = $(shell sed -e 's/\#.*//' -e 's://.*::' $(REL_TREE)/files.f 2>/dev/null)
REL_FOUR_STATE_DIR := build/verif_$(REL)/four_state_grants_selftest
REL_QUERY_ENGINE := $(REL_TREE)/rtl/top/slice_query_engine.v

.PHONY: rel-four-state rel-four-state-selftest

rel-four-state: rel-tree
	$(MAKE) --no-print-directory four-state VERIF_DIR=build/verif_$(REL) FOUR_STATE_DEFINES=FOUR_STATE_GRANTS \
	  FOUR_STATE_RTL="$(REL_RTL)"

rel-four-state-selftest: rel-tree
	@mkdir -p $(REL_FOUR_STATE_DIR)
	python3 -B tests/cases/four_state/remove_reset.py $(REL_QUERY_ENGINE) grants_owed $(REL_FOUR_STATE_DIR)/slice_query_engine.v
	@$(MAKE) --no-print-directory four-state VERIF_DIR=$(REL_FOUR_STATE_DIR) FOUR_STATE_DEFINES=FOUR_STATE_GRANTS \
	  FOUR_STATE_RTL="$(patsubst $(REL_QUERY_ENGINE),$(REL_FOUR_STATE_DIR)/slice_query_engine.v,$(REL_RTL))" \
	  > $(REL_FOUR_STATE_DIR)/make.log 2>&1 \
	  && { echo "rel-four-state-selftest: FAIL, the check passed with the count's reset removed"; exit 1; } || true
	@grep -q '^four-state: unknown grants_owed at the reset' $(REL_FOUR_STATE_DIR)/four_state/simulation.log \
	  || { echo "rel-four-state-selftest: FAIL, grants_owed was not reported unknown"; exit 1; }
	@echo "rel-four-state-selftest: PASS, the check failed on grants_owed left unknown by the reset"

# The release 3.4 bench on earlier RTL: the tests of each later change must fail there. Revision 3.3's RTL lacks only
# the mend of release 3.4 and reads its own ID, so every other test must pass on it or fail on its reads of ID alone.
# Release 3.0's RTL grants no query-response credit, which fails every test that runs traffic, so only revision 3.3's
# tests and the ID test run there.
# $(1) name, $(2) RTL patches, $(3) tests that must fail, $(4) ID that the RTL reads, $(5) what the RTL is, $(6) yes if
# every other test must pass
define bench_on_rtl
.PHONY: rel-bench-$(1)
rel-bench-$(1):
	@echo "rel-bench-$(1): the release $(REL_NUMBER) bench on $(5), in build/$(REL)_bench_$(1)"
	@rm -rf build/$(REL)_bench_$(1) && mkdir -p build/$(REL)_bench_$(1)
	@{ $$(call patched_copy,build/$(REL)_bench_$(1),$(2) $(REL_TB_PATCHES)); } > build/$(REL)_bench_$(1)/copy.log 2>&1 \
	  || { cat build/$(REL)_bench_$(1)/copy.log; exit 1; }
	@echo "rel-bench-$(1): building the bench, log in build/$(REL)_bench_$(1)/bench.log"
	@files=$$$$(python3 -c 'import json; d = json.load(open("build/$(REL)_bench_$(1)/design.json")); print(" ".join(d["files"]))'); \
	bench=$$$$(python3 -c 'import json; d = json.load(open("build/$(REL)_bench_$(1)/design.json")); print(" ".join(d["bench"]["files"]))'); \
	$$(call SIM_BUILD,build/$(REL)_bench_$(1)/bench,$(TB_TOP),$(TB_THREADS),$$$$files $(TB_MODELS) $$$$bench) \
	  > build/$(REL)_bench_$(1)/bench.log 2>&1 || { grep '$(SIM_BUILD_ERROR)' build/$(REL)_bench_$(1)/bench.log | head -20; exit 1; }
	@python3 -c 'import json; print("\n".join(json.load(open("build/$(REL)_bench_$(1)/design.json"))["bench"]["plusargs"]))' \
	  > build/$(REL)_bench_$(1)/plusargs.txt
	@wrong=0; run=0; \
	while read -r args; do \
	  run=$$$$((run + 1)); \
	  for test in $$$$(echo "$$$$args" | sed -n 's/.*+test=\([^ ]*\).*/\1/p' | tr ',' ' '); do \
	    if [ $(6) != yes ] && ! echo " $(3) " | grep -q " $$$$test "; then continue; fi; \
	    log=build/$(REL)_bench_$(1)/$$$${test}_$$$$run.log; \
	    extra=$$$$(echo "$$$$args" | sed 's/+test=[^ ]*//'); \
	    $$(call SIM_BINARY,build/$(REL)_bench_$(1)/bench,$(TB_TOP)) +test=$$$$test $$$$extra +period_ns=$(PERIOD_NS) > $$$$log 2>&1; \
	    errors=$$$$(grep -c 'BENCH ERROR' $$$$log); \
	    passed=$$$$(grep -v '^- ' $$$$log | tail -1 | grep -cx 'BENCH PASS'); \
	    if echo " $(3) " | grep -q " $$$$test "; then \
	      if [ $$$$test = id ] && ! grep -q 'BENCH ERROR: ID: read of .* returned $(4), expected 53460304' $$$$log; then \
	        echo "rel-bench-$(1): id did not report ID $(4), see $$$$log"; wrong=$$$$((wrong + 1)); \
	      elif [ $$$$errors -gt 0 ]; then \
	        echo "rel-bench-$(1): $$$$test fails as it must, $$$$errors errors, first:"; grep -m 1 'BENCH ERROR' $$$$log; \
	      else \
	        echo "rel-bench-$(1): $$$$test ended with no error, see $$$$log"; wrong=$$$$((wrong + 1)); \
	      fi; \
	    elif [ $$$$passed -eq 1 ]; then \
	      echo "rel-bench-$(1): $$$$test passes"; \
	    elif [ $$$$errors -gt 0 ] && [ $$$$(grep 'BENCH ERROR' $$$$log | grep -cv 'read of 00[0-3] returned $(4), expected 53460304') -eq 0 ]; then \
	      echo "rel-bench-$(1): $$$$test fails on its reads of ID alone, $$$$errors errors"; \
	    else \
	      echo "rel-bench-$(1): $$$$test did not pass, see $$$$log"; wrong=$$$$((wrong + 1)); \
	    fi; \
	  done; \
	done < build/$(REL)_bench_$(1)/plusargs.txt; \
	test $$$$wrong -eq 0
endef

REL_TESTS_3_3 := stale_first reset_repeat grant_returns mesh_reset_edges stale_live_entry
REL_TESTS_3_4 := reset_cut_access
$(eval $(call bench_on_rtl,release-3.0,,$(REL_TESTS_3_3) id,53460201,release 3.0's RTL,no))
$(eval $(call bench_on_rtl,revision-3.3,eco/rtl.patch,$(REL_TESTS_3_4) id,53460303,revision 3.3's RTL,yes))

.PHONY: rel-bench-earlier
rel-bench-earlier: rel-bench-release-3.0 rel-bench-revision-3.3

# Own checks on release 3.4's slice with release 3.0's bank, in folders of their own: the simulations and layout
# checks once, flat timing and macro slack in each grade, side by side
REL_OWN_SETTINGS := SLICE_DIR=$(REL_DIR) SLICE_SIGNOFF_NAME=$(REL_LEVEL) VERIF_DIR=build/verif_$(REL) \
  SCAN_SHIFT_TOP_DEF=$(REL_DIR)/final.def SCAN_SHIFT_TOP_NETLIST=$(REL_DIR)/final.v \
  SCAN_SHIFT_BANK_DEF=$(BANK_DIR)/final.def SCAN_SHIFT_BANK_NETLIST=$(BANK_DIR)/final.v
REL_OWN_GROUPS := own-checks-rel-layout $(addprefix own-checks-rel-grade-,$(GRADES))

.PHONY: own-checks-rel own-checks-rel-layout

own-checks-rel:
	@rm -rf $(OWN_CHECKS_OUT) && mkdir -p $(OWN_CHECKS_OUT)
	@$(MAKE) --no-print-directory --keep-going -j $(words $(REL_OWN_GROUPS)) --output-sync=target $(REL_OWN_GROUPS); \
	passed=0; failed=0; \
	for group in $(REL_OWN_GROUPS); do \
	  if [ -e $(OWN_CHECKS_OUT)/$$group ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "own-checks-rel: $$group failed"; fi; \
	done; \
	echo "own-checks-rel: $$passed groups passed, $$failed failed"; \
	test $$failed -eq 0

own-checks-rel-layout: rel-tree
	$(MAKE) --no-print-directory --keep-going rel-four-state rel-four-state-selftest rel-bench-earlier \
	  scan-shift $(TARGET_CHECKS_LAYOUT) $(REL_OWN_SETTINGS) TARGETS_DIR=build/targets_$(REL)
	@touch $(OWN_CHECKS_OUT)/$@

own-checks-rel-grade-%:
	@echo "own-checks-rel: grade $*"
	$(MAKE) --no-print-directory --keep-going flat-timing $(TARGET_CHECKS_GRADE) GRADE=$* $(REL_OWN_SETTINGS) \
	  TARGETS_DIR=build/targets_$(REL)$(grade_suffix_$*)
	@touch $(OWN_CHECKS_OUT)/$@

# Picture of the routed slice, made by the rule of flow/backend.mk
rel-picture: $(REL_DIR)/final.png
