# ECO stage on the released slice: the patched copy, its synthesis, the hand-designed change proved cone by cone,
# the spare cells reconnected on the routed database, the changed nets routed alone, then views, GDS and pictures.
# Revision 3.3 is the change that the stage now carries.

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
$(eval $(call content_stamp,$(ECO_TREE)/stamps/tree,$(ECO_PATCHES) $(ECO_COPIED) scripts/eco_tree.py))
$(ECO_TREE)/design.json $(ECO_TREE)/files.f &: $(ECO_TREE)/stamps/tree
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
ECO_CONES := --register spare_7_flop=u_query_engine.grants_owed[0] --register spare_2_flop=u_query_engine.grants_owed[1] \
  --register spare_3_flop=u_query_engine.grants_owed[2] --register u_query_engine.ms_qrsp_credit_reg \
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
