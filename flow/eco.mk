# Revision 1.1: the patched copy, its synthesis and the functional ECO on release 1.0's routed slice

ECO_TREE := build/eco1
ECO_DIR := build/snoop_slice_eco1
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_COPIED := rtl/files.f $(RTL_SOURCES) $(TB_SOURCES) design.json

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
$(eval $(call content_stamp,$(ECO_DIR)/stamps/synth,tools/synth.tcl eco/rtl.patch rtl/files.f $(RTL_SOURCES) scripts/eco_tree.py \
  $(wildcard constraints/snoop_slice/*.sdc)))
$(ECO_DIR)/synth.v: $(ECO_DIR)/stamps/synth $(ECO_TREE)/files.f
	@mkdir -p $(@D)
	@echo "eco1-synth: log in $(@D)/synth.log"
	$(SYNTH_RUN) snoop_slice $(@D) $(SYNTH_THREADS) $(SLVT_LIMIT_PCT) $(ECO_TREE)/files.f > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }
	@grep -h '^synth:' $(@D)/synth.log
