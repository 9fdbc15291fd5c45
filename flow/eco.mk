# Revision 1.1: the patched copy, its synthesis and the functional ECO on release 1.0's routed slice

ECO_TREE := build/eco1
ECO_DIR := build/snoop_slice_eco1
# Release 1.0's slice, named here in full so that a run of the own checks on the ECO, which sets SLICE_DIR to the
# ECO's folder, never takes the ECO's results for the release's
ECO_RELEASE := build/snoop_slice
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
# The release's own sources, named from its file list whatever RTL_LIST a run gives
ECO_RELEASE_SOURCES := $(wildcard $(filter-out +% -%,$(shell sed -e 's/\#.*//' -e 's://.*::' rtl/files.f)))
ECO_COPIED := rtl/files.f $(ECO_RELEASE_SOURCES) $(TB_SOURCES) design.json

.PHONY: eco1-tree eco1-synth

eco1-tree: $(ECO_TREE)/design.json
eco1-synth: $(ECO_DIR)/synth.v

# Copy the release sources, apply the patches and point the copy's design description at the copy
$(eval $(call content_stamp,$(ECO_TREE)/stamps/tree,$(ECO_PATCHES) $(ECO_COPIED) scripts/eco_tree.py))
$(ECO_TREE)/design.json $(ECO_TREE)/files.f &: $(ECO_TREE)/stamps/tree
	@echo "eco1-tree: patching a copy in $(ECO_TREE)"
	rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_TREE)/design.json $(ECO_TREE)/files.f
	mkdir -p $(ECO_TREE)
	cp -r rtl tb design.json $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco1-tree: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_TREE) < $$patch || exit 1; \
	done
	python3 -B scripts/eco_tree.py $(ECO_TREE)

# Synthesis of the patched copy, the reference of the ECO's equivalence
# The copy's RTL is made from the RTL patch and the release sources alone, so they stand for its content.
$(eval $(call content_stamp,$(ECO_DIR)/stamps/synth,tools/synth.tcl eco/rtl.patch rtl/files.f $(ECO_RELEASE_SOURCES) scripts/eco_tree.py \
  $(wildcard constraints/snoop_slice/*.sdc)))
$(ECO_DIR)/synth.v: $(ECO_DIR)/stamps/synth $(ECO_TREE)/files.f
	@mkdir -p $(@D)
	@echo "eco1-synth: log in $(@D)/synth.log"
	$(SYNTH_RUN) snoop_slice $(@D) $(SYNTH_THREADS) $(SLVT_LIMIT_PCT) $(ECO_TREE)/files.f > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }
	@grep -h '^synth:' $(@D)/synth.log

# Patch of the routed slice: the registers and gates that the patched copy adds or changes, found by simulating both
# netlists together
ECO_LEFS := $(ASAP7_CELL_LEFS) $(ASAP7_PLATFORM)/lef/fakeregfile_128x64.lef $(BANK_DIR)/snoop_bank.lef
ECO_LIBERTY := $(filter-out %FAKE.lib,$(SS_LIBS))

.PHONY: eco1-patch eco1 eco1-gds eco1-views eco1-picture

eco1-patch: $(ECO_DIR)/eco1_patch.tsv
eco1: $(ECO_DIR)/final.def
eco1-gds: $(ECO_DIR)/final.gds
ECO_VIEWS := $(ECO_DIR)/snoop_slice.lef $(foreach corner,ss tt ff,$(ECO_DIR)/snoop_slice_$(corner).lib \
  $(ECO_DIR)/snoop_slice_$(corner)_clock.tcl) $(ECO_DIR)/final.spef
eco1-views: $(ECO_VIEWS)

$(eval $(call content_stamp,$(ECO_DIR)/stamps/patch,$(ECO_RELEASE)/synth.v $(ECO_DIR)/synth.v $(ECO_RELEASE)/final.v \
  scripts/eco_patch.py $(BANK_DIR)/snoop_bank.lef))
$(ECO_DIR)/eco1_patch.tsv: $(ECO_DIR)/stamps/patch
	@echo "eco1-patch: log in $(ECO_DIR)/logs/eco1_patch.log"
	@mkdir -p $(ECO_DIR)/logs
	python3 -B scripts/eco_patch.py --old $(ECO_RELEASE)/synth.v --new $(ECO_DIR)/synth.v --routed $(ECO_RELEASE)/final.v \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --out $@ > $(ECO_DIR)/logs/eco1_patch.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/eco1_patch.log; exit 1; }
	@grep -h '^eco_patch: [0-9]' $(ECO_DIR)/logs/eco1_patch.log

# The ECO stage on release 1.0's routed slice, with the release bank's views
$(eval $(call content_stamp,$(ECO_DIR)/stamps/eco1,$(ECO_RELEASE)/final.odb $(ECO_DIR)/eco1_patch.tsv flow/eco1.tcl \
  flow/snoop_slice/eco1.tcl flow/scan.tcl $(call backend_inputs,snoop_slice)))
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v &: $(ECO_DIR)/stamps/eco1
	$(call backend_step,snoop_slice_eco1,flow/eco1.tcl,eco1,DESIGN=snoop_slice RESULTS=$(ECO_DIR) \
	  ECO_START=$(ECO_RELEASE)/final.odb ECO_PATCH=$(ECO_DIR)/eco1_patch.tsv)
	@grep -h '^ECO: \(added\|removed\|freed\|cells added\|new endpoints\|stitched\)\|^Detailed route violations\|^Final:' \
	  $(ECO_DIR)/logs/eco1.log

# Views of the ECO's slice, one corner a session, as for the release
$(eval $(call content_stamp,$(ECO_DIR)/stamps/views,$(ECO_DIR)/final.odb flow/views.tcl $(call backend_inputs,snoop_slice)))
$(ECO_DIR)/snoop_slice_tt.lib $(ECO_DIR)/snoop_slice_tt_clock.tcl &: $(ECO_DIR)/stamps/views
	$(call backend_step,snoop_slice_eco1,flow/views.tcl,12_views_tt,DESIGN=snoop_slice RESULTS=$(ECO_DIR) VIEW_CORNER=tt)

$(ECO_DIR)/snoop_slice_ff.lib $(ECO_DIR)/snoop_slice_ff_clock.tcl &: $(ECO_DIR)/stamps/views
	$(call backend_step,snoop_slice_eco1,flow/views.tcl,12_views_ff,DESIGN=snoop_slice RESULTS=$(ECO_DIR) VIEW_CORNER=ff)

$(ECO_DIR)/snoop_slice_ss.lib $(ECO_DIR)/snoop_slice_ss_clock.tcl $(ECO_DIR)/snoop_slice.lef $(ECO_DIR)/final.spef &: \
  $(ECO_DIR)/stamps/views
	$(call backend_step,snoop_slice_eco1,flow/views.tcl,12_views_ss,DESIGN=snoop_slice RESULTS=$(ECO_DIR) VIEW_CORNER=ss)

# GDS of the ECO's slice, with the release bank's GDS
$(eval $(call content_stamp,$(ECO_DIR)/stamps/13_gds,$(ECO_DIR)/final.def scripts/gds_merge.py \
  $(ASAP7_PLATFORM)/lef/fakeregfile_128x64.lef $(BANK_DIR)/snoop_bank.lef $(BANK_DIR)/final.gds))
$(ECO_DIR)/final.gds: $(ECO_DIR)/stamps/13_gds
	@echo "snoop_slice_eco1: GDS"
	$(KLAYOUT) -zz -r scripts/gds_merge.py -rd layer_tech=$(ASAP7_LAYER_TECH) -rd def_file=$(ECO_DIR)/final.def \
	  -rd lef_files="$(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ASAP7_CELL_LEFS) $(ASAP7_PLATFORM)/lef/fakeregfile_128x64.lef $(BANK_DIR)/snoop_bank.lef" \
	  -rd gds_files="$(ASAP7_CELL_GDS) $(BANK_DIR)/final.gds" -rd empty_cells='^fake' -rd out_file=$@ \
	  > $(ECO_DIR)/logs/13_gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/13_gds.log; rm -f $@; exit 1; }
	@grep -h "^gds_merge: wrote" $(ECO_DIR)/logs/13_gds.log

# Pictures of the ECO's slice: the whole die, and the hub with the added cells marked
ECO_PICTURE_LEFS := $(ASAP7_LEF)/fakeregfile_128x64.lef $(BANK_DIR)/snoop_bank.lef
eco1-picture: $(ECO_DIR)/eco1_final.png $(ECO_DIR)/eco1_hub.png

$(eval $(call content_stamp,$(ECO_DIR)/stamps/picture_eco1_final,$(ECO_DIR)/final.def $(BANK_DIR)/snoop_bank.lef scripts/picture.tcl))
$(ECO_DIR)/eco1_final.png: $(ECO_DIR)/stamps/picture_eco1_final
	@echo "picture: snoop_slice_eco1 final"
	PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS="$(ECO_PICTURE_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit scripts/picture.tcl \
	  > $(ECO_DIR)/logs/picture_final.log 2>&1 || { tail -20 $(ECO_DIR)/logs/picture_final.log; exit 1; }

$(eval $(call content_stamp,$(ECO_DIR)/stamps/picture_hub,$(ECO_DIR)/final.def $(BANK_DIR)/snoop_bank.lef scripts/eco_picture.tcl))
$(ECO_DIR)/eco1_hub.png: $(ECO_DIR)/stamps/picture_hub
	@echo "picture: snoop_slice_eco1 added cells"
	PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_LEFS="$(ECO_PICTURE_LEFS)" \
	  PICTURE_CELLS="eco1_* u_registers.stall*" PICTURE_MARGIN=4 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(PNR_THREADS) -gui scripts/eco_picture.tcl \
	  > $(ECO_DIR)/logs/picture_hub.log 2>&1 || { tail -20 $(ECO_DIR)/logs/picture_hub.log; exit 1; }
	@grep -h '^eco-picture:' $(ECO_DIR)/logs/picture_hub.log

# Proofs of the revision 1.1 bench, in the patched copy's proof folder
ECO_PROOFS := stall_counter
.PHONY: eco1-proofs

eco1-proofs: eco1-tree
	@mkdir -p $(ECO_TREE)/proofs_out
	@for proof in $(ECO_PROOFS); do \
	  echo "eco1-proofs: $$proof, log in $(ECO_TREE)/proofs_out/$$proof.log"; \
	  test -f $(ECO_TREE)/tb/proofs/$$proof.sby || { echo "eco1-proofs: $$proof.sby is missing from the patched copy"; exit 1; }; \
	  (cd $(ECO_TREE)/tb/proofs && sby -f -d $(abspath $(ECO_TREE))/proofs_out/$$proof $$proof.sby) \
	    > $(ECO_TREE)/proofs_out/$$proof.log 2>&1; \
	  grep -q 'DONE (PASS' $(ECO_TREE)/proofs_out/$$proof.log || { tail -5 $(ECO_TREE)/proofs_out/$$proof.log; exit 1; }; \
	  echo "eco1-proofs: $$proof passes"; \
	done

