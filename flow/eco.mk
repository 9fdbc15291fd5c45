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

# Hand design of the change on release 2.0's netlist, proved against the patched copy's synthesis before the
# database is edited: the next state of the new register, the stall flop and the read data bits 8 and 9
ECO_CONES := --register spare_2_flop=u_registers.accept_seen --register u_registers.stalled \
  --register 'u_apb.apb_prdata[8]' --register 'u_apb.apb_prdata[9]'

.PHONY: eco2-cones eco2 eco2-gds eco2-views eco2-picture

eco2-cones: $(ECO_DIR)/cones_hand.passed $(ECO_DIR)/cones_connect.passed

$(eval $(call content_stamp,$(ECO_DIR)/stamps/cones_hand,$(ECO_RELEASE)/final.v $(ECO_DIR)/synth.v \
  scripts/eco2_patch.py scripts/eco_cones.py tools/tools.mk))
$(ECO_DIR)/cones_hand.passed: $(ECO_DIR)/stamps/cones_hand
	@mkdir -p $(ECO_DIR)/cones
	python3 -B scripts/eco2_patch.py --netlist $(ECO_RELEASE)/final.v --out $(ECO_DIR)/cones/hand.v \
	  > $(ECO_DIR)/cones/hand_patch.log || { cat $(ECO_DIR)/cones/hand_patch.log; exit 1; }
	rm -rf $(ECO_DIR)/cones/hand
	python3 -B scripts/eco_cones.py --reference $(ECO_DIR)/synth.v --netlist $(ECO_DIR)/cones/hand.v $(ECO_CONES) \
	  --work $(ECO_DIR)/cones/hand
	@set -o pipefail; { $(call EQUIV_CONES,$(ECO_DIR)/cones/hand); } | tee $(ECO_DIR)/cones/hand.log
	cp $(ECO_DIR)/cones/hand.log $@

# The ECO's connections on release 2.0's routed slice, with the release bank's views
ECO_STAGE_INPUTS := flow/snoop_slice/backend.tcl flow/snoop_slice/settings.tcl flow/common.tcl flow/backend.tcl \
  $(wildcard constraints/snoop_slice/*.sdc) $(BANK_VIEWS)

$(eval $(call content_stamp,$(ECO_DIR)/stamps/connect,$(ECO_RELEASE)/final.odb flow/eco2_connect.tcl \
  $(ECO_STAGE_INPUTS)))
$(ECO_DIR)/eco2_connect.odb $(ECO_DIR)/eco2_connect.def $(ECO_DIR)/eco2_connect.v $(ECO_DIR)/eco2_nets.txt &: \
  $(ECO_DIR)/stamps/connect $(ECO_DIR)/cones_hand.passed
	$(call backend_step,snoop_slice_eco2,flow/eco2_connect.tcl,eco2_connect,DESIGN=snoop_slice RESULTS=$(ECO_DIR) \
	  ECO_START=$(ECO_RELEASE)/final.odb)
	@grep -h '^ECO: [0-9]* changed\|^ECO before route' $(ECO_DIR)/logs/eco2_connect.log

# The connected netlist proved again before the route
$(eval $(call content_stamp,$(ECO_DIR)/stamps/cones_connect,$(ECO_DIR)/eco2_connect.v $(ECO_DIR)/synth.v \
  scripts/eco_cones.py tools/tools.mk))
$(ECO_DIR)/cones_connect.passed: $(ECO_DIR)/stamps/cones_connect
	rm -rf $(ECO_DIR)/cones/connect
	python3 -B scripts/eco_cones.py --reference $(ECO_DIR)/synth.v --netlist $(ECO_DIR)/eco2_connect.v $(ECO_CONES) \
	  --work $(ECO_DIR)/cones/connect
	@set -o pipefail; { $(call EQUIV_CONES,$(ECO_DIR)/cones/connect); } | tee $(ECO_DIR)/cones/connect.log
	cp $(ECO_DIR)/cones/connect.log $@

# Route of the changed nets alone, in a session from the DEF with every other net held, spliced into the
# connected DEF
$(eval $(call content_stamp,$(ECO_DIR)/stamps/route,$(ECO_DIR)/eco2_connect.def $(ECO_DIR)/eco2_nets.txt \
  flow/eco2_route.tcl $(ECO_STAGE_INPUTS)))
$(ECO_DIR)/eco2_scratch.def: $(ECO_DIR)/stamps/route $(ECO_DIR)/cones_connect.passed
	$(call backend_step,snoop_slice_eco2,flow/eco2_route.tcl,eco2_route,DESIGN=snoop_slice RESULTS=$(ECO_DIR))
	@grep -h '^ECO: ' $(ECO_DIR)/logs/eco2_route.log

$(eval $(call content_stamp,$(ECO_DIR)/stamps/finish,$(ECO_DIR)/eco2_connect.def $(ECO_DIR)/eco2_scratch.def \
  $(ECO_DIR)/eco2_nets.txt scripts/def_splice.py flow/eco2_finish.tcl $(ECO_STAGE_INPUTS)))
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/eco2_layers.txt &: $(ECO_DIR)/stamps/finish
	python3 -B scripts/def_splice.py --into $(ECO_DIR)/eco2_connect.def --from $(ECO_DIR)/eco2_scratch.def \
	  --nets $(ECO_DIR)/eco2_nets.txt --out $(ECO_DIR)/eco2_spliced.def
	$(call backend_step,snoop_slice_eco2,flow/eco2_finish.tcl,eco2_finish,DESIGN=snoop_slice RESULTS=$(ECO_DIR))
	@grep -h '^ECO: \|^ECO after route\|^Final:' $(ECO_DIR)/logs/eco2_finish.log

eco2: $(ECO_DIR)/final.def
eco2-gds: $(ECO_DIR)/final.gds
ECO_VIEWS := $(ECO_DIR)/snoop_slice.lef $(foreach corner,ss tt ff,$(ECO_DIR)/snoop_slice_$(corner).lib \
  $(ECO_DIR)/snoop_slice_$(corner)_clock.tcl) $(ECO_DIR)/final.spef
eco2-views: $(ECO_VIEWS)

# Views of the ECO's slice, one corner a session, as for the release
$(eval $(call content_stamp,$(ECO_DIR)/stamps/views,$(ECO_DIR)/final.odb flow/views.tcl $(ECO_STAGE_INPUTS)))
$(ECO_DIR)/snoop_slice_tt.lib $(ECO_DIR)/snoop_slice_tt_clock.tcl &: $(ECO_DIR)/stamps/views
	$(call backend_step,snoop_slice_eco2,flow/views.tcl,12_views_tt,DESIGN=snoop_slice RESULTS=$(ECO_DIR) VIEW_CORNER=tt)

$(ECO_DIR)/snoop_slice_ff.lib $(ECO_DIR)/snoop_slice_ff_clock.tcl &: $(ECO_DIR)/stamps/views
	$(call backend_step,snoop_slice_eco2,flow/views.tcl,12_views_ff,DESIGN=snoop_slice RESULTS=$(ECO_DIR) VIEW_CORNER=ff)

$(ECO_DIR)/snoop_slice_ss.lib $(ECO_DIR)/snoop_slice_ss_clock.tcl $(ECO_DIR)/snoop_slice.lef $(ECO_DIR)/final.spef &: \
  $(ECO_DIR)/stamps/views
	$(call backend_step,snoop_slice_eco2,flow/views.tcl,12_views_ss,DESIGN=snoop_slice RESULTS=$(ECO_DIR) VIEW_CORNER=ss)

# GDS of the ECO's slice, with the release bank's GDS
$(eval $(call content_stamp,$(ECO_DIR)/stamps/13_gds,$(ECO_DIR)/final.def scripts/gds_merge.py \
  $(ASAP7_PLATFORM)/lef/fakeregfile_128x64.lef $(BANK_DIR)/snoop_bank.lef $(BANK_DIR)/final.gds))
$(ECO_DIR)/final.gds: $(ECO_DIR)/stamps/13_gds
	@echo "snoop_slice_eco2: GDS"
	$(KLAYOUT) -zz -r scripts/gds_merge.py -rd layer_tech=$(ASAP7_LAYER_TECH) -rd def_file=$(ECO_DIR)/final.def \
	  -rd lef_files="$(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ASAP7_CELL_LEFS) $(ASAP7_PLATFORM)/lef/fakeregfile_128x64.lef $(BANK_DIR)/snoop_bank.lef" \
	  -rd gds_files="$(ASAP7_CELL_GDS) $(BANK_DIR)/final.gds" -rd empty_cells='^fake' -rd out_file=$@ \
	  > $(ECO_DIR)/logs/13_gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/13_gds.log; rm -f $@; exit 1; }
	@grep -h "^gds_merge: wrote" $(ECO_DIR)/logs/13_gds.log

# Clock branches of the ECO's slice and of the release, both on their sign-off parasitics at SS and FF
.PHONY: clock-branches-eco2

clock-branches-eco2:
	@mkdir -p $(ECO_DIR)/logs
	@for corner in ss ff; do \
	  for level in snoop_slice snoop_slice_eco2; do \
	    results=$(BUILD)/$$level; log=$(ECO_DIR)/logs/clock_branches_$${level}_$$corner.log; \
	    DESIGN=snoop_slice RESULTS=$$results BRANCH_STAGE=final BRANCH_CORNER=$$corner \
	      BRANCH_SPEF=$(BUILD)/signoff/$$level/parasitics/$$(echo $$corner | tr a-z A-Z).spef \
	      $(PNR_RUN) scripts/clock_branches.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    echo "clock-branches-eco2: $$level at $$corner"; \
	    grep -h "^clock-branches: u_" $$log; \
	  done; \
	done

# Hand-off of revision 2.1's slice in a folder of its own. The bank's views stay release 2.0's.
HANDOFF_KEEP += -o $(ECO_DIR)/eco2_scratch.def -o $(ECO_DIR)/stamps/finish
$(eval $(call handoff_rules,snoop_slice,$(BANK_VIEWS),$(ECO_DIR),snoop_slice_2.1,2.1,flow/snoop_slice/eco2_spares.tsv))
$(eval $(call handoff_chains,$(ECO_DIR),snoop_slice_2.1))
HANDOFF_FOLDERS += snoop_slice_2.1
handoff-files: $(HANDOFF_DIR)/snoop_slice_2.1/MANIFEST

# Pictures of the ECO's slice: the whole die, and the hub with the used spare cells and changed nets marked
ECO_PICTURE_LEFS := $(ASAP7_LEF)/fakeregfile_128x64.lef $(BANK_DIR)/snoop_bank.lef
ECO_PICTURE_CELLS := spare_2_nor spare_2_flop spare_2_inverter spare_2_aoi spare_3_inverter spare_3_nor spare_3_aoi \
  spare_3_nand u_registers.stalled* u_apb.apb_prdata??8??* u_apb.apb_prdata??9??*
ECO_HUB_PICTURE_WIDTH ?= 640
eco2-picture: $(ECO_DIR)/eco2_final.png $(ECO_DIR)/eco2_hub.png

$(eval $(call content_stamp,$(ECO_DIR)/stamps/picture_final,$(ECO_DIR)/final.def $(BANK_DIR)/snoop_bank.lef scripts/picture.tcl))
$(ECO_DIR)/eco2_final.png: $(ECO_DIR)/stamps/picture_final
	@echo "picture: snoop_slice_eco2 final"
	PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS="$(ECO_PICTURE_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit scripts/picture.tcl \
	  > $(ECO_DIR)/logs/picture_final.log 2>&1 || { tail -20 $(ECO_DIR)/logs/picture_final.log; exit 1; }

$(eval $(call content_stamp,$(ECO_DIR)/stamps/picture_hub,$(ECO_DIR)/final.def $(ECO_DIR)/eco2_nets.txt \
  $(BANK_DIR)/snoop_bank.lef scripts/eco_picture.tcl))
$(ECO_DIR)/eco2_hub.png: $(ECO_DIR)/stamps/picture_hub
	@echo "picture: snoop_slice_eco2 spare cells and changed nets"
	PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(ECO_HUB_PICTURE_WIDTH) PICTURE_LEFS="$(ECO_PICTURE_LEFS)" \
	  PICTURE_CELLS="$(ECO_PICTURE_CELLS)" PICTURE_NETS=$(ECO_DIR)/eco2_nets.txt PICTURE_MARGIN=4 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(PNR_THREADS) -gui scripts/eco_picture.tcl \
	  > $(ECO_DIR)/logs/picture_hub.log 2>&1 || { tail -20 $(ECO_DIR)/logs/picture_hub.log; exit 1; }
	@grep -h '^eco-picture:' $(ECO_DIR)/logs/picture_hub.log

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

# The cone check on release 2.0's own netlist, which lacks the change, must fail on every cone
.PHONY: eco2-cones-selftest

eco2-cones-selftest: $(ECO_DIR)/synth.v
	rm -rf $(ECO_DIR)/cones/selftest
	python3 -B scripts/eco_cones.py --reference $(ECO_DIR)/synth.v --netlist $(ECO_RELEASE)/final.v $(ECO_CONES) \
	  --work $(ECO_DIR)/cones/selftest
	@set -o pipefail; if { $(call EQUIV_CONES,$(ECO_DIR)/cones/selftest); } | tee $(ECO_DIR)/cones/selftest.log; then \
	  echo "eco2-cones-selftest: FAIL, the release's netlist passed"; exit 1; fi
	@test $$(grep -c 'is not proved equal' $(ECO_DIR)/cones/selftest.log) -eq 4 \
	  || { echo "eco2-cones-selftest: FAIL, not every cone of the release's netlist failed"; exit 1; }
	@echo "eco2-cones-selftest: PASS, all 4 cones of the release's netlist failed"
