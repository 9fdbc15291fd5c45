# ECO stage on the released slice: the patched copy, its synthesis, the hand-designed change proved cone by cone,
# the spare cells reconnected on the routed database, the changed nets routed alone, then views, GDS and pictures.
# It carries revision 3.3. Release 3.4 lays the slice out anew (flow/release.mk), so the Makefile no longer includes
# this file, and the stage, its scripts and its sign-off configurations run at commit eecc1c5.

ECO := eco3
ECO_RELEASE_TEXT := 3.3
ECO_TREE := build/$(ECO)
ECO_DIR := build/snoop_slice_$(ECO)
ECO_LEVEL := snoop_slice_$(ECO)
# Release 3.0's slice, named here in full so that a run of the own checks on the ECO, which sets SLICE_DIR to the
# ECO's folder, never takes the ECO's results for the release's
ECO_RELEASE := build/snoop_slice
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
# The release's own sources, named from its file list whatever RTL_LIST a run gives
ECO_RELEASE_SOURCES := $(wildcard $(filter-out +% -%,$(shell sed -e 's/\#.*//' -e 's://.*::' rtl/files.f)))
ECO_PROOF_SOURCES := $(wildcard tb/proofs/*)
ECO_COPIED := rtl/files.f $(ECO_RELEASE_SOURCES) $(TB_SOURCES) $(ECO_PROOF_SOURCES) design.json

.PHONY: eco-tree eco-synth

eco-tree: $(ECO_TREE)/design.json
eco-synth: $(ECO_DIR)/synth.v

# Copy the release sources, apply the patches and point the copy's design description at the copy
$(eval $(call content_stamp,$(ECO_TREE)/stamps/tree,$(ECO_PATCHES) $(ECO_COPIED) scripts/eco_tree.py scripts/grade_designs.py))
$(ECO_TREE)/design.json $(ECO_TREE)/designs/snoop_slice_850.json $(ECO_TREE)/files.f &: $(ECO_TREE)/stamps/tree
	@echo "eco-tree: patching a copy in $(ECO_TREE)"
	rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_TREE)/design.json $(ECO_TREE)/files.f
	mkdir -p $(ECO_TREE)
	cp -r rtl tb design.json $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-tree: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --fuzz=0 -d $(ECO_TREE) < $$patch || exit 1; \
	done
	python3 -B scripts/eco_tree.py $(ECO_TREE)

# Synthesis of the patched copy, the reference of the ECO's equivalence
# The copy's RTL is made from the RTL patch and the release sources alone, so they stand for its content.
$(eval $(call content_stamp,$(ECO_DIR)/stamps/synth,tools/synth.tcl eco/rtl.patch rtl/files.f $(ECO_RELEASE_SOURCES) \
  scripts/eco_tree.py $(LAYOUT_SDC_snoop_slice) constraints/snoop_bank/flow_budgets.sdc))
$(ECO_DIR)/synth.v: $(ECO_DIR)/stamps/synth $(ECO_TREE)/files.f
	@mkdir -p $(@D)
	@echo "eco-synth: log in $(@D)/synth.log"
	$(SYNTH_RUN) snoop_slice $(@D) $(SYNTH_THREADS) $(SLVT_LIMIT_PCT) $(ECO_TREE)/files.f > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }
	@grep -h '^synth:' $(@D)/synth.log

# The change designed by hand on the released netlist from the spare cell plan, proved against the patched copy's
# synthesis cone by cone before the layout is edited: the next state of every register that the change writes
ECO_PLAN := flow/snoop_slice/$(ECO)_plan.tsv
ECO_TERMS := $(ECO)_terms
ECO_CONES := --register spare_8_flop=u_query_engine.grants_owed[0] --register spare_2_flop=u_query_engine.grants_owed[1] \
  --register spare_7_flop=u_query_engine.grants_owed[2] --register u_query_engine.ms_qrsp_credit_reg \
  --register 'u_apb.apb_prdata[1]' --register 'u_apb.apb_prdata[8]'
ECO_CONE_COUNT := 6

.PHONY: eco-cones eco-cones-selftest

eco-cones: $(ECO_DIR)/cones_hand.passed $(ECO_DIR)/cones_connect.passed

$(eval $(call content_stamp,$(ECO_DIR)/stamps/cones_hand,$(ECO_RELEASE)/final.v $(ECO_DIR)/synth.v $(ECO_PLAN) \
  scripts/$(ECO_TERMS).py scripts/eco_patch.py scripts/eco_cones.py tools/tools.mk))
$(ECO_DIR)/cones_hand.passed: $(ECO_DIR)/stamps/cones_hand
	@mkdir -p $(ECO_DIR)/cones
	python3 -B scripts/eco_patch.py --netlist $(ECO_RELEASE)/final.v --plan $(ECO_PLAN) --terms $(ECO_TERMS) \
	  --prefix $(ECO)_ --out $(ECO_DIR)/cones/hand.v > $(ECO_DIR)/cones/hand_patch.log || { cat $(ECO_DIR)/cones/hand_patch.log; exit 1; }
	rm -rf $(ECO_DIR)/cones/hand
	python3 -B scripts/eco_cones.py --reference $(ECO_DIR)/synth.v --netlist $(ECO_DIR)/cones/hand.v $(ECO_CONES) \
	  --work $(ECO_DIR)/cones/hand
	@set -o pipefail; { $(call EQUIV_CONES,$(ECO_DIR)/cones/hand); } | tee $(ECO_DIR)/cones/hand.log
	cp $(ECO_DIR)/cones/hand.log $@

# The cone check on the released netlist itself, which lacks the change, must fail on every cone
eco-cones-selftest: $(ECO_DIR)/synth.v
	rm -rf $(ECO_DIR)/cones/selftest
	python3 -B scripts/eco_cones.py --reference $(ECO_DIR)/synth.v --netlist $(ECO_RELEASE)/final.v $(ECO_CONES) \
	  --work $(ECO_DIR)/cones/selftest
	@set -o pipefail; if { $(call EQUIV_CONES,$(ECO_DIR)/cones/selftest); } | tee $(ECO_DIR)/cones/selftest.log; then \
	  echo "eco-cones-selftest: FAIL, the release's netlist passed"; exit 1; fi
	@test $$(grep -c 'is not proved equal' $(ECO_DIR)/cones/selftest.log) -eq $(ECO_CONE_COUNT) \
	  || { echo "eco-cones-selftest: FAIL, not every cone of the release's netlist failed"; exit 1; }
	@echo "eco-cones-selftest: PASS, all $(ECO_CONE_COUNT) cones of the release's netlist failed"

# The connections on the released slice's routed database, with the release bank's views
ECO_STAGE_INPUTS := flow/snoop_slice/backend.tcl flow/snoop_slice/settings.tcl flow/common.tcl flow/backend.tcl \
  flow/layout_hooks.tcl $(LAYOUT_HOOKS) $(wildcard constraints/snoop_slice/*.sdc) $(BANK_VIEWS)
ECO_ENV := DESIGN=snoop_slice RESULTS=$(ECO_DIR) ECO=$(ECO)

$(eval $(call content_stamp,$(ECO_DIR)/stamps/connect,$(ECO_RELEASE)/final.odb flow/eco_connect.tcl \
  flow/snoop_slice/$(ECO)_terms.tcl $(ECO_PLAN) $(ECO_STAGE_INPUTS)))
$(ECO_DIR)/$(ECO)_connect.odb $(ECO_DIR)/$(ECO)_connect.def $(ECO_DIR)/$(ECO)_connect.v $(ECO_DIR)/$(ECO)_nets.txt &: \
  $(ECO_DIR)/stamps/connect $(ECO_DIR)/cones_hand.passed
	$(call backend_step,$(ECO_LEVEL),flow/eco_connect.tcl,$(ECO)_connect,$(ECO_ENV) ECO_START=$(ECO_RELEASE)/final.odb \
	  ECO_PLAN=$(ECO_PLAN) ECO_TERMS=flow/snoop_slice/$(ECO)_terms.tcl)
	@grep -h '^ECO: [0-9]* c\|^ECO before route' $(ECO_DIR)/logs/$(ECO)_connect.log

# The connected netlist proved again before the route
$(eval $(call content_stamp,$(ECO_DIR)/stamps/cones_connect,$(ECO_DIR)/$(ECO)_connect.v $(ECO_DIR)/synth.v \
  scripts/eco_cones.py tools/tools.mk))
$(ECO_DIR)/cones_connect.passed: $(ECO_DIR)/stamps/cones_connect
	rm -rf $(ECO_DIR)/cones/connect
	python3 -B scripts/eco_cones.py --reference $(ECO_DIR)/synth.v --netlist $(ECO_DIR)/$(ECO)_connect.v $(ECO_CONES) \
	  --work $(ECO_DIR)/cones/connect
	@set -o pipefail; { $(call EQUIV_CONES,$(ECO_DIR)/cones/connect); } | tee $(ECO_DIR)/cones/connect.log
	cp $(ECO_DIR)/cones/connect.log $@

# Route of the changed nets alone, in a session from the DEF with every other net held, spliced into the connected DEF
$(eval $(call content_stamp,$(ECO_DIR)/stamps/route,$(ECO_DIR)/$(ECO)_connect.def $(ECO_DIR)/$(ECO)_nets.txt \
  flow/eco_route.tcl $(ECO_STAGE_INPUTS)))
$(ECO_DIR)/$(ECO)_scratch.def: $(ECO_DIR)/stamps/route $(ECO_DIR)/cones_connect.passed
	$(call backend_step,$(ECO_LEVEL),flow/eco_route.tcl,$(ECO)_route,$(ECO_ENV))
	@grep -h '^ECO: ' $(ECO_DIR)/logs/$(ECO)_route.log

$(eval $(call content_stamp,$(ECO_DIR)/stamps/finish,$(ECO_DIR)/$(ECO)_connect.def $(ECO_DIR)/$(ECO)_scratch.def \
  $(ECO_DIR)/$(ECO)_nets.txt scripts/def_splice.py flow/eco_finish.tcl $(ECO_STAGE_INPUTS)))
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/$(ECO)_layers.txt &: $(ECO_DIR)/stamps/finish
	python3 -B scripts/def_splice.py --into $(ECO_DIR)/$(ECO)_connect.def --from $(ECO_DIR)/$(ECO)_scratch.def \
	  --nets $(ECO_DIR)/$(ECO)_nets.txt --out $(ECO_DIR)/$(ECO)_spliced.def
	$(call backend_step,$(ECO_LEVEL),flow/eco_finish.tcl,$(ECO)_finish,$(ECO_ENV))
	@grep -h '^ECO: \|^ECO after route\|^Final:' $(ECO_DIR)/logs/$(ECO)_finish.log

.PHONY: eco eco-gds eco-views
eco: $(ECO_DIR)/final.def
eco-gds: $(ECO_DIR)/final.gds
ECO_VIEWS := $(ECO_DIR)/snoop_slice.lef $(foreach corner,ss tt ff,$(ECO_DIR)/snoop_slice_$(corner).lib \
  $(ECO_DIR)/snoop_slice_$(corner)_clock.tcl) $(ECO_DIR)/final.spef
eco-views: $(ECO_VIEWS)

# Views of the ECO's slice, one corner a session, as for the release
$(eval $(call content_stamp,$(ECO_DIR)/stamps/views,$(ECO_DIR)/final.odb flow/views.tcl $(ECO_STAGE_INPUTS)))
$(ECO_DIR)/snoop_slice_tt.lib $(ECO_DIR)/snoop_slice_tt_clock.tcl &: $(ECO_DIR)/stamps/views
	$(call backend_step,$(ECO_LEVEL),flow/views.tcl,12_views_tt,$(ECO_ENV) VIEW_CORNER=tt)

$(ECO_DIR)/snoop_slice_ff.lib $(ECO_DIR)/snoop_slice_ff_clock.tcl &: $(ECO_DIR)/stamps/views
	$(call backend_step,$(ECO_LEVEL),flow/views.tcl,12_views_ff,$(ECO_ENV) VIEW_CORNER=ff)

$(ECO_DIR)/snoop_slice_ss.lib $(ECO_DIR)/snoop_slice_ss_clock.tcl $(ECO_DIR)/snoop_slice.lef $(ECO_DIR)/final.spef &: \
  $(ECO_DIR)/stamps/views
	$(call backend_step,$(ECO_LEVEL),flow/views.tcl,12_views_ss,$(ECO_ENV) VIEW_CORNER=ss)

# GDS of the ECO's slice, with the release bank's GDS
$(eval $(call content_stamp,$(ECO_DIR)/stamps/13_gds,$(ECO_DIR)/final.def scripts/gds_merge.py \
  $(ASAP7_PLATFORM)/lef/fakeregfile_128x64.lef $(BANK_DIR)/snoop_bank.lef $(BANK_DIR)/final.gds))
$(ECO_DIR)/final.gds: $(ECO_DIR)/stamps/13_gds
	@echo "$(ECO_LEVEL): GDS"
	$(KLAYOUT) -zz -r scripts/gds_merge.py -rd layer_tech=$(ASAP7_LAYER_TECH) -rd def_file=$(ECO_DIR)/final.def \
	  -rd lef_files="$(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ASAP7_CELL_LEFS) $(ASAP7_PLATFORM)/lef/fakeregfile_128x64.lef $(BANK_DIR)/snoop_bank.lef" \
	  -rd gds_files="$(ASAP7_CELL_GDS) $(BANK_DIR)/final.gds" -rd empty_cells='^fake' -rd out_file=$@ \
	  > $(ECO_DIR)/logs/13_gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/13_gds.log; rm -f $@; exit 1; }
	@grep -h "^gds_merge: wrote" $(ECO_DIR)/logs/13_gds.log

# Four-state simulation of the patched RTL, which also checks that the owed-grant count is known as the synchronized
# reset releases, and its self-test: a copy of the patched query engine without the count's reset must fail it
ECO_RTL = $(shell sed -e 's/\#.*//' -e 's://.*::' $(ECO_TREE)/files.f 2>/dev/null)
ECO_FOUR_STATE_DIR := build/verif_$(ECO)/four_state_grants_selftest
ECO_QUERY_ENGINE := $(ECO_TREE)/rtl/top/slice_query_engine.v

.PHONY: eco-four-state eco-four-state-selftest

eco-four-state: eco-tree
	$(MAKE) --no-print-directory four-state VERIF_DIR=build/verif_$(ECO) FOUR_STATE_DEFINES=FOUR_STATE_GRANTS \
	  FOUR_STATE_RTL="$(ECO_RTL)"

eco-four-state-selftest: eco-tree
	@mkdir -p $(ECO_FOUR_STATE_DIR)
	python3 -B tests/cases/four_state/remove_reset.py $(ECO_QUERY_ENGINE) grants_owed $(ECO_FOUR_STATE_DIR)/slice_query_engine.v
	@$(MAKE) --no-print-directory four-state VERIF_DIR=$(ECO_FOUR_STATE_DIR) FOUR_STATE_DEFINES=FOUR_STATE_GRANTS \
	  FOUR_STATE_RTL="$(patsubst $(ECO_QUERY_ENGINE),$(ECO_FOUR_STATE_DIR)/slice_query_engine.v,$(ECO_RTL))" \
	  > $(ECO_FOUR_STATE_DIR)/make.log 2>&1 \
	  && { echo "eco-four-state-selftest: FAIL, the check passed with the count's reset removed"; exit 1; } || true
	@grep -q '^four-state: unknown grants_owed at the reset' $(ECO_FOUR_STATE_DIR)/four_state/simulation.log \
	  || { echo "eco-four-state-selftest: FAIL, grants_owed was not reported unknown"; exit 1; }
	@echo "eco-four-state-selftest: PASS, the check failed on grants_owed left unknown by the reset"

# Own checks on the ECO's slice with the release bank, in folders of their own: the simulations and layout checks
# once, flat timing and macro slack in each grade, side by side as for the release
ECO_OWN_SETTINGS := SLICE_DIR=$(ECO_DIR) SLICE_SIGNOFF_NAME=$(ECO_LEVEL) VERIF_DIR=build/verif_$(ECO) \
  SCAN_SHIFT_TOP_DEF=$(ECO_DIR)/final.def SCAN_SHIFT_TOP_NETLIST=$(ECO_DIR)/final.v \
  SCAN_SHIFT_BANK_DEF=$(BANK_DIR)/final.def SCAN_SHIFT_BANK_NETLIST=$(BANK_DIR)/final.v
ECO_OWN_GROUPS := own-checks-eco-layout $(addprefix own-checks-eco-grade-,$(GRADES))

.PHONY: own-checks-eco own-checks-eco-layout

own-checks-eco:
	@rm -rf $(OWN_CHECKS_OUT) && mkdir -p $(OWN_CHECKS_OUT)
	@$(MAKE) --no-print-directory --keep-going -j $(words $(ECO_OWN_GROUPS)) --output-sync=target $(ECO_OWN_GROUPS); \
	passed=0; failed=0; \
	for group in $(ECO_OWN_GROUPS); do \
	  if [ -e $(OWN_CHECKS_OUT)/$$group ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "own-checks-eco: $$group failed"; fi; \
	done; \
	echo "own-checks-eco: $$passed groups passed, $$failed failed"; \
	test $$failed -eq 0

own-checks-eco-layout: eco-tree
	$(MAKE) --no-print-directory --keep-going eco-four-state eco-four-state-selftest eco-cones eco-cones-selftest \
	  eco-bench-release-rtl scan-shift $(TARGET_CHECKS_LAYOUT) $(ECO_OWN_SETTINGS) TARGETS_DIR=build/targets_$(ECO)
	@touch $(OWN_CHECKS_OUT)/$@

own-checks-eco-grade-%:
	@echo "own-checks-eco: grade $*"
	$(MAKE) --no-print-directory --keep-going flat-timing $(TARGET_CHECKS_GRADE) GRADE=$* $(ECO_OWN_SETTINGS) \
	  TARGETS_DIR=build/targets_$(ECO)$(grade_suffix_$*)
	@touch $(OWN_CHECKS_OUT)/$@

# Pictures of the ECO's slice: the whole die, and the hub with the used spare cells and changed nets marked
ECO_PICTURE_LEFS := $(ASAP7_LEF)/fakeregfile_128x64.lef $(BANK_DIR)/snoop_bank.lef
ECO_PICTURE_CELLS = $(sort $(filter spare_%,$(shell cut -f1 $(ECO_PLAN) | grep -v '^\#'))) \
  u_query_engine.ms_qrsp_credit_reg* u_apb.apb_prdata??1??* u_apb.apb_prdata??8??*
ECO_HUB_PICTURE_WIDTH ?= 640

.PHONY: eco-picture
eco-picture: $(ECO_DIR)/$(ECO)_final.png $(ECO_DIR)/$(ECO)_hub.png

$(eval $(call content_stamp,$(ECO_DIR)/stamps/picture_final,$(ECO_DIR)/final.def $(BANK_DIR)/snoop_bank.lef scripts/picture.tcl))
$(ECO_DIR)/$(ECO)_final.png: $(ECO_DIR)/stamps/picture_final
	@echo "picture: $(ECO_LEVEL) final"
	PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS="$(ECO_PICTURE_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit scripts/picture.tcl \
	  > $(ECO_DIR)/logs/picture_final.log 2>&1 || { tail -20 $(ECO_DIR)/logs/picture_final.log; exit 1; }

$(eval $(call content_stamp,$(ECO_DIR)/stamps/picture_hub,$(ECO_DIR)/final.def $(ECO_DIR)/$(ECO)_nets.txt \
  $(BANK_DIR)/snoop_bank.lef $(ECO_PLAN) scripts/eco_picture.tcl))
$(ECO_DIR)/$(ECO)_hub.png: $(ECO_DIR)/stamps/picture_hub
	@echo "picture: $(ECO_LEVEL) spare cells and changed nets"
	PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(ECO_HUB_PICTURE_WIDTH) PICTURE_LEFS="$(ECO_PICTURE_LEFS)" \
	  PICTURE_CELLS="$(ECO_PICTURE_CELLS)" PICTURE_NETS=$(ECO_DIR)/$(ECO)_nets.txt PICTURE_MARGIN=4 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(PNR_THREADS) -gui scripts/eco_picture.tcl \
	  > $(ECO_DIR)/logs/picture_hub.log 2>&1 || { tail -20 $(ECO_DIR)/logs/picture_hub.log; exit 1; }
	@grep -h '^eco-picture:' $(ECO_DIR)/logs/picture_hub.log

# Spare cells that the change uses, each with the function that the plan gives at its first row, for the hand-off's
# spare cell list
$(ECO_DIR)/$(ECO)_spares.tsv: $(ECO_PLAN)
	@mkdir -p $(@D)
	awk -F '\t' '!/^#/ && $$1 ~ /^spare_/ && !seen[$$1]++ { if ($$4 == "") { print "no function for " $$1 > "/dev/stderr"; exit 1 }; \
	  print $$1 "\t" $$4 }' $< > $@.tmp && mv $@.tmp $@

# The revision 3.3 bench on release 3.0's RTL, which never grants a query-response credit and reads ID 0x5346_0201.
# The tests of the credit rule and of the ID must fail there.
ECO_RELEASE_BENCH := build/$(ECO)_release_rtl
ECO_RELEASE_FAILING := stale_first reset_repeat grant_returns mesh_reset_edges stale_live_entry id

.PHONY: eco-bench-release-rtl

eco-bench-release-rtl:
	@echo "eco-bench-release-rtl: patching the bench alone into a copy in $(ECO_RELEASE_BENCH)"
	@rm -rf $(ECO_RELEASE_BENCH) && mkdir -p $(ECO_RELEASE_BENCH)
	@cp -r rtl tb design.json $(ECO_RELEASE_BENCH)/
	@patch -p1 --quiet --no-backup-if-mismatch --fuzz=0 -d $(ECO_RELEASE_BENCH) < eco/tb.patch
	@python3 -B scripts/eco_tree.py $(ECO_RELEASE_BENCH) > /dev/null
	@echo "eco-bench-release-rtl: building the bench, log in $(ECO_RELEASE_BENCH)/bench.log"
	@files=$$(python3 -c 'import json; d = json.load(open("$(ECO_RELEASE_BENCH)/design.json")); print(" ".join(d["files"]))'); \
	bench=$$(python3 -c 'import json; d = json.load(open("$(ECO_RELEASE_BENCH)/design.json")); print(" ".join(d["bench"]["files"]))'); \
	$(call SIM_BUILD,$(ECO_RELEASE_BENCH)/bench,$(TB_TOP),$(TB_THREADS),$$files $(TB_MODELS) $$bench) \
	  > $(ECO_RELEASE_BENCH)/bench.log 2>&1 || { grep '$(SIM_BUILD_ERROR)' $(ECO_RELEASE_BENCH)/bench.log | head -20; exit 1; }
	@wrong=0; \
	for test in $(ECO_RELEASE_FAILING); do \
	  log=$(ECO_RELEASE_BENCH)/$$test.log; \
	  $(call SIM_BINARY,$(ECO_RELEASE_BENCH)/bench,$(TB_TOP)) +test=$$test +seed=8 +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  errors=$$(grep -c 'BENCH ERROR' $$log); \
	  if [ $$test = id ] && ! grep -q 'BENCH ERROR: ID: read of .* returned 53460201, expected 53460303' $$log; then \
	    echo "eco-bench-release-rtl: id did not report the released ID, see $$log"; \
	    wrong=$$((wrong + 1)); \
	  elif [ $$errors -gt 0 ]; then \
	    echo "eco-bench-release-rtl: $$test fails on release 3.0's RTL as it must, $$errors errors, first:"; \
	    grep -m 2 'BENCH ERROR' $$log; \
	  else \
	    echo "eco-bench-release-rtl: $$test ended with no error on release 3.0's RTL, see $$log"; \
	    wrong=$$((wrong + 1)); \
	  fi; \
	done; \
	test $$wrong -eq 0
