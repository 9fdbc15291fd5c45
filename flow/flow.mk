# Layout stages through placement

OPENROAD ?= openroad
PICTURE_WIDTH ?= 1200
FLOW_SCRIPTS := flow/common.tcl flow/layout_hooks.tcl flow/scan.tcl
BANK_DIR := build/snoop_bank
# The slice of the release, release 3.4, laid out from a patched copy of the frozen RTL (flow/release.mk)
REL := r34
REL_NUMBER := 3.4
REL_TREE := build/$(REL)
REL_LEVEL := snoop_slice_$(REL)
REL_DIR := build/$(REL_LEVEL)
SLICE_DIR := $(REL_DIR)
# Release 3.0's slice from the frozen RTL, whose routed DEF holds the pins that release 3.4 keeps. It is built only
# for that DEF, which the frozen table of release 3.4's sign-off reads and from which the west pin table was written.
PIN_SLICE_DIR := build/snoop_slice
BROKEN_DIR := build/pnr/broken
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: place-bank place-slice check-floorplan check-floorplan-bank check-floorplan-slice \
	check-floorplan-fails picture-bank picture-slice

place-bank: $(BANK_DIR)/place.def $(BANK_DIR)/snoop_bank_place.lef
place-slice: $(SLICE_DIR)/place.def

# Run one layout script for a level, with its log beside the results
# $(1) level, $(2) script, $(3) log name, $(4) results folder, build/LEVEL if empty
define layout_step
	@mkdir -p $(or $(4),build/$(1))/logs
	@echo "$(notdir $(or $(4),build/$(1))): $(3)"
	DESIGN=$(1) RESULTS=$(or $(4),build/$(1)) $(PNR_RUN) $(2) > $(or $(4),build/$(1))/logs/$(3).log 2>&1 \
	  || { tail -20 $(or $(4),build/$(1))/logs/$(3).log; exit 1; }
	@! grep -E '$(PNR_UNMATCHED)' $(or $(4),build/$(1))/logs/$(3).log || { echo "$(1): a constraint matches nothing"; exit 1; }
endef

# Files that every layout session of a level reads besides its script and the database before it. The top also
# reads the placed bank's abstract.
level_inputs = $(FLOW_SCRIPTS) flow/$(1)/settings.tcl $(LAYOUT_SDC_$(1)) $(level_blocks_$(1)) \
  $(wildcard $(addprefix flow/$(1)/,global_place.tcl repair.tcl detail_place.tcl))
level_blocks_snoop_slice = $(BANK_DIR)/snoop_bank_place.lef $(BANK_DIR)/snoop_bank_place_ss.lib
LAYOUT_STAGES := 1_floorplan 2_tapcell 3_power_grid 4_scan_swap 5_global_place 6_repair 7_detail_place

# Stages of one level, each from the database of the one before
# $(1) level, $(2) results folder
define level_rules
$(call content_stamp,$(2)/stamps/1_floorplan,$(2)/synth.v flow/floorplan.tcl flow/$(1)/outline.tcl \
  flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/clock_pin.tcl))
$(2)/1_floorplan.odb: $(2)/stamps/1_floorplan
	$$(call layout_step,$(1),flow/floorplan.tcl,1_floorplan,$(2))

$(call content_stamp,$(2)/stamps/2_tapcell,$(2)/1_floorplan.odb flow/tapcell.tcl)
$(2)/2_tapcell.odb: $(2)/stamps/2_tapcell
	$$(call layout_step,$(1),flow/tapcell.tcl,2_tapcell,$(2))

$(call content_stamp,$(2)/stamps/3_power_grid,$(2)/2_tapcell.odb flow/power_grid.tcl flow/$(1)/pdn.tcl)
$(2)/3_power_grid.odb: $(2)/stamps/3_power_grid
	$$(call layout_step,$(1),flow/power_grid.tcl,3_power_grid,$(2))

$(call content_stamp,$(2)/stamps/4_scan_swap,$(2)/3_power_grid.odb flow/scan_swap.tcl)
$(2)/4_scan_swap.odb: $(2)/stamps/4_scan_swap
	$$(call layout_step,$(1),flow/scan_swap.tcl,4_scan_swap,$(2))

$(call content_stamp,$(2)/stamps/5_global_place,$(2)/4_scan_swap.odb flow/global_place.tcl flow/spares.tcl)
$(2)/5_global_place.odb: $(2)/stamps/5_global_place
	$$(call layout_step,$(1),flow/global_place.tcl,5_global_place,$(2))

$(call content_stamp,$(2)/stamps/6_repair,$(2)/5_global_place.odb flow/repair.tcl)
$(2)/6_repair.odb: $(2)/stamps/6_repair
	$$(call layout_step,$(1),flow/repair.tcl,6_repair,$(2))

$(call content_stamp,$(2)/stamps/7_detail_place,$(2)/6_repair.odb flow/detail_place.tcl)
$(2)/7_detail_place.odb $(2)/7_detail_place.def $(2)/place.def $(2)/place.v &: \
	$(2)/stamps/7_detail_place
	$$(call layout_step,$(1),flow/detail_place.tcl,7_detail_place,$(2))
	@grep -h "^Placed WNS" $(2)/logs/7_detail_place.log

$(addprefix $(2)/stamps/,$(LAYOUT_STAGES)): $(call level_inputs,$(1))
endef

$(eval $(call level_rules,snoop_bank,build/snoop_bank))
$(eval $(call level_rules,snoop_slice,$(PIN_SLICE_DIR)))

# Bank abstract for the top: LEF and a slow-corner timing model of the placed bank
$(eval $(call content_stamp,$(BANK_DIR)/stamps/8_abstract,$(BANK_DIR)/7_detail_place.odb flow/abstract.tcl \
  $(call level_inputs,snoop_bank)))
$(BANK_DIR)/snoop_bank_place.lef $(BANK_DIR)/snoop_bank_place_ss.lib &: $(BANK_DIR)/stamps/8_abstract
	$(call layout_step,snoop_bank,flow/abstract.tcl,8_abstract)

# Floorplan and scan check of the placed levels. Each check here leaves a record only when it passes, and runs again
# when the content of what it reads changes. The phony target prints the record.
check-floorplan: check-floorplan-bank check-floorplan-slice

check-floorplan-bank: $(BANK_DIR)/check_floorplan.passed
	@head -1 $<

check-floorplan-slice: $(SLICE_DIR)/check_floorplan.passed
	@head -1 $<

$(eval $(call content_stamp,$(BANK_DIR)/stamps/check_floorplan,$(BANK_DIR)/7_detail_place.odb \
  scripts/check_floorplan.tcl $(call level_inputs,snoop_bank)))
$(BANK_DIR)/check_floorplan.passed: $(BANK_DIR)/stamps/check_floorplan
	@rm -f $@
	@echo "check-floorplan: snoop_bank"
	DESIGN=snoop_bank CHECK_DB=$(BANK_DIR)/7_detail_place.odb CHECK_REPORT=$(BANK_DIR)/check_floorplan.rpt \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(BANK_DIR)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|passed' $(BANK_DIR)/logs/check_floorplan.log; exit $$status
	@{ echo "check-floorplan: snoop_bank passed, log in $(BANK_DIR)/logs/check_floorplan.log"; \
	  md5sum $(BANK_DIR)/check_floorplan.rpt; } > $@

# The slice's check reads the bank's report, whose hash the bank's record holds
$(eval $(call content_stamp,$(SLICE_DIR)/stamps/check_floorplan,$(SLICE_DIR)/7_detail_place.odb \
  $(BANK_DIR)/check_floorplan.passed scripts/check_floorplan.tcl $(call level_inputs,snoop_slice)))
$(SLICE_DIR)/check_floorplan.passed: $(SLICE_DIR)/stamps/check_floorplan
	@rm -f $@
	@echo "check-floorplan: snoop_slice"
	DESIGN=snoop_slice CHECK_DB=$(SLICE_DIR)/7_detail_place.odb CHECK_REPORT=$(SLICE_DIR)/check_floorplan.rpt \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(SLICE_DIR)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|passed' $(SLICE_DIR)/logs/check_floorplan.log; exit $$status
	@echo "check-floorplan: snoop_slice passed, log in $(SLICE_DIR)/logs/check_floorplan.log" > $@

# The check must fail on a deliberately broken copy of each level, naming every planted fault
BROKEN_FLOORPLAN := tests/cases/check_floorplan/break_floorplan.tcl

check-floorplan-fails: $(BROKEN_DIR)/floorplan.passed
	@head -1 $<

$(eval $(call content_stamp,$(BROKEN_DIR)/stamps/floorplan,$(BANK_DIR)/check_floorplan.passed \
  $(SLICE_DIR)/check_floorplan.passed $(BANK_DIR)/7_detail_place.odb $(SLICE_DIR)/7_detail_place.odb \
  $(BROKEN_FLOORPLAN) scripts/check_floorplan.tcl $(call level_inputs,snoop_bank) $(call level_inputs,snoop_slice)))
$(BROKEN_DIR)/floorplan.passed: $(BROKEN_DIR)/stamps/floorplan
	@rm -f $@
	@mkdir -p $(BROKEN_DIR)
	@for level in snoop_bank snoop_slice; do \
	  echo "check-floorplan-fails: $$level"; \
	  results=$(BANK_DIR); [ $$level = snoop_slice ] && results=$(SLICE_DIR); \
	  DESIGN=$$level RESULTS=$$results BROKEN_DB=$(BROKEN_DIR)/$$level.odb BROKEN_EXPECT=$(BROKEN_DIR)/$$level.expect \
	    $(PNR_RUN) $(BROKEN_FLOORPLAN) > $(BROKEN_DIR)/$$level.break.log 2>&1 \
	    || { tail -20 $(BROKEN_DIR)/$$level.break.log; exit 1; }; \
	  if DESIGN=$$level CHECK_DB=$(BROKEN_DIR)/$$level.odb CHECK_REPORT=$(BROKEN_DIR)/$$level.rpt \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(BROKEN_DIR)/$$level.check.log 2>&1; then \
	    echo "check-floorplan-fails: the check passed a broken $$level"; exit 1; \
	  fi; \
	  while read -r name; do \
	    grep -q "^FAIL $$name:" $(BROKEN_DIR)/$$level.check.log \
	      || { echo "check-floorplan-fails: $$level fault $$name was not reported"; exit 1; }; \
	    echo "check-floorplan-fails: $$level fault $$name reported"; \
	  done < $(BROKEN_DIR)/$$level.expect; \
	done
	@echo "check-floorplan-fails: the check failed on both broken levels, logs in $(BROKEN_DIR)" > $@

# Pictures of the placed levels
picture-bank: $(BANK_DIR)/place.png
picture-slice: $(SLICE_DIR)/place.png

$(eval $(call content_stamp,$(BANK_DIR)/stamps/picture,$(BANK_DIR)/place.def scripts/picture.tcl))
$(BANK_DIR)/place.png: $(BANK_DIR)/stamps/picture
	@echo "picture: snoop_bank"
	PICTURE_DEF=$(BANK_DIR)/place.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_LEFS="$(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram7_256x32.lef" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit scripts/picture.tcl \
	  > $(BANK_DIR)/logs/picture.log 2>&1 || { tail -20 $(BANK_DIR)/logs/picture.log; exit 1; }

$(eval $(call content_stamp,$(SLICE_DIR)/stamps/picture,$(SLICE_DIR)/place.def $(BANK_DIR)/snoop_bank_place.lef \
  scripts/picture.tcl))
$(SLICE_DIR)/place.png: $(SLICE_DIR)/stamps/picture
	@echo "picture: snoop_slice"
	PICTURE_DEF=$(SLICE_DIR)/place.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_LEFS="$(ASAP7_LEF)/fakeregfile_128x64.lef $(BANK_DIR)/snoop_bank_place.lef" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit scripts/picture.tcl \
	  > $(SLICE_DIR)/logs/picture.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/picture.log; exit 1; }

# Placement checks: unconstrained endpoints, constraints that match nothing, macro legality, supply connections
.PHONY: check-place-bank check-place-fails

check-place-bank: $(BANK_DIR)/check_place.passed
	@head -1 $<

$(eval $(call content_stamp,$(BANK_DIR)/stamps/check_place,$(BANK_DIR)/5_global_place.odb flow/check_place.tcl \
  $(call level_inputs,snoop_bank)))
$(BANK_DIR)/check_place.passed: $(BANK_DIR)/stamps/check_place
	@rm -f $@
	@echo "check-place: snoop_bank"
	DESIGN=snoop_bank $(PNR_RUN) flow/check_place.tcl > $(BANK_DIR)/logs/check_place.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|check_place:' $(BANK_DIR)/logs/check_place.log | grep -v '^PASS macro_'; \
	  if grep -E '$(PNR_UNMATCHED)' $(BANK_DIR)/logs/check_place.log; then echo "FAIL unmatched_constraint"; exit 1; fi; \
	  exit $$status
	@echo "check-place: snoop_bank passed, log in $(BANK_DIR)/logs/check_place.log" > $@

# The checks must fail on a deliberately broken copy, naming every planted fault
BROKEN_PLACE := tests/cases/check_place/break_place.tcl

check-place-fails: $(BROKEN_DIR)/place.passed
	@head -1 $<

$(eval $(call content_stamp,$(BROKEN_DIR)/stamps/place,$(BANK_DIR)/5_global_place.odb flow/check_place.tcl \
  $(BROKEN_PLACE) $(call level_inputs,snoop_bank)))
$(BROKEN_DIR)/place.passed: $(BROKEN_DIR)/stamps/place
	@rm -f $@
	@mkdir -p $(BROKEN_DIR)/place
	DESIGN=snoop_bank BROKEN_DB=$(BROKEN_DIR)/place/5_global_place.odb BROKEN_EXPECT=$(BROKEN_DIR)/place.expect \
	  BROKEN_SDC=$(BROKEN_DIR)/place_broken.sdc $(PNR_RUN) $(BROKEN_PLACE) > $(BROKEN_DIR)/place_break.log 2>&1 \
	  || { tail -20 $(BROKEN_DIR)/place_break.log; exit 1; }
	@if DESIGN=snoop_bank RESULTS=$(BROKEN_DIR)/place FLOW_SDC=$(BROKEN_DIR)/place_broken.sdc \
	  $(PNR_RUN) flow/check_place.tcl > $(BROKEN_DIR)/place_check.log 2>&1 \
	  && ! grep -qE '$(PNR_UNMATCHED)' $(BROKEN_DIR)/place_check.log; then \
	  echo "check-place-fails: the checks passed a broken bank"; exit 1; fi
	@grep -qE '$(PNR_UNMATCHED)' $(BROKEN_DIR)/place_check.log && echo "FAIL unmatched_constraint" >> $(BROKEN_DIR)/place_check.log; \
	while read -r name; do \
	  grep -q "^FAIL $$name" $(BROKEN_DIR)/place_check.log \
	    || { echo "check-place-fails: fault $$name was not reported"; exit 1; }; \
	  echo "check-place-fails: fault $$name reported"; \
	done < $(BROKEN_DIR)/place.expect
	@echo "check-place-fails: the checks failed on the broken bank, logs in $(BROKEN_DIR)" > $@
