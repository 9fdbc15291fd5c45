# Hand-off views of both levels

HANDOFF_DIR := build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_LEVELS := snoop_bank snoop_slice
# Folder of each level's hand-off: the bank's release and the slice's
HANDOFF_SLICE := snoop_slice_$(REL_NUMBER)
handoff_folder_snoop_bank := snoop_bank
handoff_folder_snoop_slice := $(HANDOFF_SLICE)
HANDOFF_FOLDERS :=
HANDOFF_GRADE_MODES := func bist
HANDOFF_SHARED_MODES := shift
HANDOFF_MODEL_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_TOLERANCE ?= 0.2
handoff_grade_1000 := 1.0 GHz grade (main clock 1.000 ns)
handoff_grade_850 := 850 MHz grade (main clock 1.176 ns)
HANDOFF_SHARED_GRADE := both grades (scan shift at 10 ns in each)
HANDOFF_GRADES_TEXT := 1.0 GHz at a main clock of 1.000 ns and 850 MHz at 1.176 ns

# Memory macros, which the kit has as abstracts only and which the hand-off GDS therefore leaves empty
HANDOFF_MEMORY_MASTERS := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
HANDOFF_MEMORY_LEFS := $(foreach master,$(HANDOFF_MEMORY_MASTERS),$(ASAP7_PLATFORM)/lef/$(master).lef)

# The hand-off is timed by the open timer that sign-off runs. The layout tool's timer picks another register as the
# nearest to the mean arrival, and takes a reference pin's early arrival with a reconvergence credit where sign-off
# takes its arrival on the data's own side, so it reads neither the register nor the slack that sign-off signed.
HANDOFF_STA = openroad -no_splash -threads $(PNR_THREADS) -exit

# Parasitics of a 1.0 GHz sign-off run, which both grades' runs extract from the same layout: $(1) run, $(2) corner
handoff_signoff_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef

# Take the routed databases as they stand. The routed database and the finishing stage's content stamp are marked
# old, so a hand-off never runs the layout again, and makes again only the views, GDS and hand-off files whose
# inputs changed.
handoff_layouts = $(sort $(foreach folder,$(HANDOFF_FOLDERS),$(handoff_layout_$(folder))))
HANDOFF_KEEP = $(foreach layout,$(handoff_layouts),-o $(layout)/10_detail_route.odb -o $(layout)/stamps/11_finish)
HANDOFF_MAKEFILES := $(firstword $(MAKEFILE_LIST)) \
  $(shell grep -Eqs '^\s*-?include\s.*flow/handoff\.mk' $(firstword $(MAKEFILE_LIST)) || echo flow/handoff.mk)

# Stem of a constraint file: $(1) level, $(2) grade or empty for a mode that serves both, $(3) mode, $(4) corner
handoff_stem = $(1)$(if $(2),$(grade_suffix_$(2)))_$(3)_$(4)
handoff_stems = $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_GRADE_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(call handoff_stem,$(1),$(grade),$(mode),$(corner))))) \
  $(foreach mode,$(HANDOFF_SHARED_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_stem,$(1),,$(mode),$(corner))))

# Ports on which every shift model must have setup and hold arcs
handoff_shift_pins_snoop_bank := scan_in* scan_enable
handoff_shift_pins_snoop_slice := scan_in* scan_enable rst_n apb_presetn

# Check of one shift model: $(1) Liberty, $(2) level, $(3) corner
handoff_require_arcs = python3 -B flow/liberty_arcs.py require --model $(1) --cell $(2) \
  $(foreach pin,$(handoff_shift_pins_$(2)),--pin '$(pin)') --label $(2)/shift/$(3)

# Check that a layout view holds every arc of the level's models: $(1) view, $(2) level, $(3) corner, $(4) models
handoff_cover_arcs = python3 -B flow/liberty_arcs.py cover --view $(1) --cell $(2) $(addprefix --model ,$(4)) \
  --label $(2)/$(3)

.PHONY: handoff handoff-files handoff-selftest handoff-always

handoff-always:

# Check the inputs, take out the copies of the layout views that release 3.1 handed off in place of models, and build
handoff:
	@for folder in $(handoff_layouts); do \
	  for file in final.odb final.def final.v; do \
	    test -f $$folder/$$file || { echo "handoff: $$folder/$$file is missing, so there is nothing to hand off"; exit 1; }; \
	  done; \
	  mkdir -p $$folder/logs; \
	done
	@for file in $(foreach folder,$(HANDOFF_FOLDERS),$(foreach corner,SS TT FF,$(call handoff_signoff_spef,$(handoff_run_$(folder)),$(corner)))); do \
	  test -f $$file || { echo "handoff: $$file is missing, so the 1.0 GHz sign-off run has not extracted the layout"; exit 1; }; \
	done
	@rm -f $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(handoff_folder_$(level))/$(level)_$(corner).lib))
	@$(MAKE) --no-print-directory $(addprefix -f ,$(HANDOFF_MAKEFILES)) $(HANDOFF_KEEP) handoff-files

handoff-files: $(HANDOFF_DIR)/port_groups.txt $(HANDOFF_DIR)/model_arcs.txt
	@echo "handoff: $(foreach folder,$(HANDOFF_FOLDERS),$(HANDOFF_DIR)/$(folder)), $(HANDOFF_DIR)/port_groups.txt and $(HANDOFF_DIR)/model_arcs.txt"

# Both constraint files of one mode and corner, from one session
# $(1) level, $(2) grade or empty, $(3) mode, $(4) corner, $(5) views of blocks inside the level, $(6) folder of its
# layout, $(7) hand-off folder
define handoff_sdc_rule
$(HANDOFF_DIR)/$(7)/$(call handoff_stem,$(1),$(2),$(3),$(4)).sdc $(HANDOFF_DIR)/$(7)/$(call handoff_stem,$(1),$(2),$(3),$(4))_plain.sdc &: \
	$(6)/final.v $(HANDOFF_DIR)/$(7)/$(1).spef flow/handoff_sdc.tcl flow/handoff_read.tcl $(BACKEND_SCRIPTS) \
	flow/$(1)/backend.tcl flow/$(1)/settings.tcl $(wildcard constraints/$(1)/*.sdc) $(5)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "handoff: $(1) constraints, mode $(3), corner $(4), $(if $(2),$(handoff_grade_$(2)),$(HANDOFF_SHARED_GRADE))"
	@DESIGN=$(1) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_GRADE="$(if $(2),$(handoff_grade_$(2)),$(HANDOFF_SHARED_GRADE))" \
	  HANDOFF_SDC=constraints/$(1)/$(3)$(if $(2),$(grade_suffix_$(2))).sdc HANDOFF_NETLIST=$(6)/final.v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(7)/$(1).spef HANDOFF_OUT=$(HANDOFF_DIR)/$(7)/$(call handoff_stem,$(1),$(2),$(3),$(4)).sdc \
	  HANDOFF_PLAIN_OUT=$(HANDOFF_DIR)/$(7)/$(call handoff_stem,$(1),$(2),$(3),$(4))_plain.sdc \
	  $(HANDOFF_STA) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(call handoff_stem,$(7),$(2),$(3),$(4))_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(call handoff_stem,$(7),$(2),$(3),$(4))_sdc.log; \
	    rm -f $(foreach file,.sdc _plain.sdc,$(HANDOFF_DIR)/$(7)/$(call handoff_stem,$(1),$(2),$(3),$(4))$(file) \
	      $(HANDOFF_DIR)/$(7)/$(call handoff_stem,$(1),$(2),$(3),$(4))$(file).tmp); exit 1; }
	@grep -h 'mean arrival' $(HANDOFF_LOGS)/$(call handoff_stem,$(7),$(2),$(3),$(4))_sdc.log
endef

# Timing model of one mode and corner, alone in its session
# $(1) level, $(2) mode, $(3) corner, $(4) views of blocks inside the level, $(5) folder of its layout, $(6) hand-off
# folder
define handoff_model_rule
$(HANDOFF_DIR)/$(6)/$(1)_$(2)_$(3).lib: $(5)/final.v $(HANDOFF_DIR)/$(6)/$(1).spef flow/handoff_model.tcl \
	flow/handoff_read.tcl $(BACKEND_SCRIPTS) flow/$(1)/backend.tcl flow/$(1)/settings.tcl $(wildcard constraints/$(1)/*.sdc) $(4)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "handoff: $(1) timing model, mode $(2), corner $(3), from constraints/$(1)/$(2).sdc"
	@DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=constraints/$(1)/$(2).sdc \
	  HANDOFF_NETLIST=$(5)/final.v HANDOFF_SPEF=$(HANDOFF_DIR)/$(6)/$(1).spef HANDOFF_LIB_OUT=$$@ \
	  $(HANDOFF_STA) flow/handoff_model.tcl > $(HANDOFF_LOGS)/$(6)_$(2)_$(3)_model.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(6)_$(2)_$(3)_model.log; rm -f $$@ $$@.tmp; exit 1; }
	@grep -h 'WNS' $(HANDOFF_LOGS)/$(6)_$(2)_$(3)_model.log
endef

# Time both files alone and the project's constraints with the helper, each in a session of its own, and compare.
# A comparison that fails is kept as a FAIL line, and the level's check below stops on it. A session that stops
# leaves no result.
# $(1) level, $(2) grade or empty, $(3) mode, $(4) corner, $(5) views of blocks inside the level, $(6) folder of its
# layout, $(7) hand-off folder
define handoff_check_rule
$(HANDOFF_LOGS)/$(call handoff_stem,$(7),$(2),$(3),$(4)).check: $(HANDOFF_DIR)/$(7)/$(call handoff_stem,$(1),$(2),$(3),$(4)).sdc \
	$(HANDOFF_DIR)/$(7)/$(call handoff_stem,$(1),$(2),$(3),$(4))_plain.sdc flow/handoff_check.tcl flow/handoff_slacks.py
	@mkdir -p $(HANDOFF_LOGS)
	@stem=$(HANDOFF_LOGS)/$(call handoff_stem,$(7),$(2),$(3),$(4)); \
	echo "handoff-check: $(7) $(3) at $(4), $(if $(2),$(handoff_grade_$(2)),$(HANDOFF_SHARED_GRADE)), logs in $$$${stem}_*.log"; \
	for kind in sourced reference plain; do \
	  case $$$$kind in \
	    sourced) sdc= ;; \
	    reference) sdc=$(HANDOFF_DIR)/$(7)/$(call handoff_stem,$(1),$(2),$(3),$(4)).sdc ;; \
	    plain) sdc=$(HANDOFF_DIR)/$(7)/$(call handoff_stem,$(1),$(2),$(3),$(4))_plain.sdc ;; \
	  esac; \
	  DESIGN=$(1) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_SDC=constraints/$(1)/$(3)$(if $(2),$(grade_suffix_$(2))).sdc \
	    HANDOFF_NETLIST=$(6)/final.v HANDOFF_SPEF=$(HANDOFF_DIR)/$(7)/$(1).spef HANDOFF_CHECK_SDC=$$$$sdc \
	    HANDOFF_SLACKS=$$$${stem}_$$$$kind.slacks $(HANDOFF_STA) flow/handoff_check.tcl > $$$${stem}_$$$$kind.log 2>&1 \
	    || { grep -h '^FAIL' $$$${stem}_$$$$kind.log || echo "FAIL $(7)/$(3)/$(4): the $$$$kind session stopped"; \
	      tail -5 $$$${stem}_$$$$kind.log; rm -f $$$${stem}_$$$$kind.slacks; exit 1; }; \
	done; \
	python3 -B flow/handoff_slacks.py compare --label "$(7)/$(3)/$(4) $(if $(2),$(handoff_grade_$(2)),$(HANDOFF_SHARED_GRADE))" \
	  --level $(1) --mode $(3) --sourced $$$${stem}_sourced.slacks --reference $$$${stem}_reference.slacks \
	  --plain $$$${stem}_plain.slacks --tolerance $(HANDOFF_TOLERANCE) > $$$${stem}_compare.log; \
	status=$$$$?; \
	cat $$$${stem}_compare.log; \
	if [ $$$$status -gt 1 ]; then rm -f $$@; exit 1; fi; \
	grep -h '^\(PASS\|FAIL\)' $$$${stem}_compare.log > $$@.tmp && mv $$@.tmp $$@
endef

# Empty cells of one GDS: $(1) GDS, $(2) level, $(3) list to write
handoff_empty_cells = $(KLAYOUT) -zz -r scripts/gds_empty_cells.py -rd gds_file=$(1) -rd level=$(2) \
  -rd masters="$(HANDOFF_MEMORY_MASTERS)" -rd lef_files="$(HANDOFF_MEMORY_LEFS)" -rd out_file=$(3)

# Files, constraints, their check and the manifest of one hand-off folder. The slice's folder names its own layout
# and sign-off run, and its check logs take the folder's name, so that they stand beside the bank's.
# $(1) level, $(2) views of blocks inside it, $(3) folder of its layout, $(4) hand-off folder, $(5) release or
# revision as the manifest names it, $(6) 1.0 GHz sign-off run of the layout, $(7) table of the spare cells that a
# metal-only change uses, if any
define handoff_rules
HANDOFF_FOLDERS += $(4)
handoff_layout_$(4) := $(3)
handoff_run_$(4) := $(6)
handoff_$(4)_sdc := $(foreach stem,$(call handoff_stems,$(1)),$(HANDOFF_DIR)/$(4)/$(stem).sdc $(HANDOFF_DIR)/$(4)/$(stem)_plain.sdc)
handoff_$(4)_checks := $(foreach stem,$(call handoff_stems,$(4)),$(HANDOFF_LOGS)/$(stem).check)
handoff_$(4)_models := $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_DIR)/$(4)/$(1)_$(mode)_$(corner).lib))
handoff_$(4)_files := $(addprefix $(HANDOFF_DIR)/$(4)/,$(1).gds $(1).lef $(1).v $(1).spef $(1)_spares.txt) \
  $$(handoff_$(4)_models) $$(handoff_$(4)_sdc) $(HANDOFF_DIR)/$(4)/$(1)_empty_cells.txt
handoff_$(4)_described :=

handoff-files: $(HANDOFF_DIR)/$(4)/MANIFEST

# Constraint files and their checks for each grade, mode and corner, and timing models for each mode and corner
$$(foreach corner,$(HANDOFF_CORNERS),\
  $$(foreach grade,$(GRADES),$$(foreach mode,$(HANDOFF_GRADE_MODES),\
    $$(eval $$(call handoff_sdc_rule,$(1),$$(grade),$$(mode),$$(corner),$(2),$(3),$(4)))\
    $$(eval $$(call handoff_check_rule,$(1),$$(grade),$$(mode),$$(corner),$(2),$(3),$(4)))))\
  $$(foreach mode,$(HANDOFF_SHARED_MODES),\
    $$(eval $$(call handoff_sdc_rule,$(1),,$$(mode),$$(corner),$(2),$(3),$(4)))\
    $$(eval $$(call handoff_check_rule,$(1),,$$(mode),$$(corner),$(2),$(3),$(4)))))
$$(foreach mode,$(HANDOFF_MODEL_MODES),$$(foreach corner,$(HANDOFF_CORNERS),\
  $$(eval $$(call handoff_model_rule,$(1),$$(mode),$$(corner),$(2),$(3),$(4)))))

$(HANDOFF_DIR)/$(4)/$(1).gds: $(3)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(4)/$(1).lef: $(3)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(4)/$(1).v: $(3)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# Hand off sign-off's own extraction, so that the clock arrival helper picks the register that sign-off picked.
# ASAP7 has one set of RC rules, so the three corners' files must be one.
$(HANDOFF_DIR)/$(4)/$(1).spef: $(foreach corner,SS TT FF,$(call handoff_signoff_spef,$(6),$(corner)))
	@mkdir -p $$(@D)
	@cmp -s $$(word 1,$$^) $$(word 2,$$^) && cmp -s $$(word 1,$$^) $$(word 3,$$^) \
	  || { echo "handoff: the sign-off parasitics of $(6) differ between corners, so one SPEF can't serve them all"; exit 1; }
	cp $$< $$@

# List the cells that the GDS leaves empty, and stop on any that is not a memory macro
$(HANDOFF_DIR)/$(4)/$(1)_empty_cells.txt: $(HANDOFF_DIR)/$(4)/$(1).gds scripts/gds_empty_cells.py $(HANDOFF_MEMORY_LEFS)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "handoff: empty cells of $$<"
	@$(call handoff_empty_cells,$$<,$(1),$$@) > $(HANDOFF_LOGS)/$(4)_empty_cells.log 2>&1 \
	  || { cat $(HANDOFF_LOGS)/$(4)_empty_cells.log; rm -f $$@; exit 1; }
	@grep -h '^gds-empty-cells: [0-9]' $(HANDOFF_LOGS)/$(4)_empty_cells.log

# Every spare cell with its group, kind and place, for a later change in metal alone
$(HANDOFF_DIR)/$(4)/$(1)_spares.txt: $(3)/final.def scripts/spare_cells.py $(7)
	@mkdir -p $$(@D)
	python3 -B scripts/spare_cells.py $(1) $$< $(if $(7),--uses $(7)) --out $$@.tmp && mv $$@.tmp $$@

# Gather the level's checks, and stop on any that failed
$(HANDOFF_LOGS)/$(4)_check.log: $$(handoff_$(4)_checks)
	@cat $$^ > $$@.tmp; \
	passed=$$$$(grep -c '^PASS' $$@.tmp); failed=$$$$(grep -c '^FAIL' $$@.tmp); \
	echo "handoff-check: $(4), $$$$passed passed, $$$$failed failed"; \
	if [ $$$$failed -ne 0 ]; then grep -h '^FAIL' $$@.tmp | cut -c1-600; rm -f $$@.tmp; exit 1; fi; \
	mv $$@.tmp $$@

# Check that each shift model has setup and hold arcs on the scan and reset ports
$(HANDOFF_LOGS)/$(4)_shift_arcs.log: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(4)/$(1)_shift_$(corner).lib) \
	flow/liberty_arcs.py
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  $$(call handoff_require_arcs,$(HANDOFF_DIR)/$(4)/$(1)_shift_$$$$corner.lib,$(1),$$$$corner) || failed=1; \
	done > $$@.tmp; \
	cat $$@.tmp; \
	if [ $$$$failed -ne 0 ]; then rm -f $$@.tmp; exit 1; fi; \
	mv $$@.tmp $$@

$(HANDOFF_DIR)/$(4)/MANIFEST: $$(handoff_$(4)_files) $(HANDOFF_LOGS)/$(4)_check.log $(HANDOFF_LOGS)/$(4)_shift_arcs.log handoff-always
	@{ \
	  echo "# Hand-off views of $(1), $(5), for both speed grades ($(HANDOFF_GRADES_TEXT)), written by make handoff"; \
	  echo "# Commit $$$$(git rev-parse HEAD) ($$$$(git log -1 --format=%s))"; \
	  changed=$$$$(git status --porcelain -- Makefile flow constraints scripts tools | wc -l); \
	  if [ $$$$changed -ne 0 ]; then echo "# The checkout had $$$$changed changed or new files under the flow, constraints, scripts and tools"; fi; \
	  echo "# Built from $(3)/final.v of $$$$(date -u -r $(3)/final.v '+%Y-%m-%d %H:%M UTC') and the 1.0 GHz sign-off run's parasitics$(if $(filter-out $(1),$(6)), ($(SIGNOFF_OUT)/$(6)))"; \
	  echo "# One SPEF serves every corner, because ASAP7 has one set of RC rules. Each mode and corner has two constraint"; \
	  echo "# files: LEVEL[_850]_MODE_CORNER.sdc counts each port delay from the clock pin of sign-off's reference register"; \
	  echo "# and carries the signed-off contract, and the _plain.sdc beside it gives plain numbers, the reading without the"; \
	  echo "# reconvergence credit. Files without _850 serve the 1.0 GHz grade, and the shift files serve both grades."; \
	  echo "# Each constraint file was timed alone against the sourced constraints, $$$$(grep -c '^PASS' $(HANDOFF_LOGS)/$(4)_check.log) of $$$$(grep -c . $(HANDOFF_LOGS)/$(4)_check.log) modes and corners passed."; \
	  echo "# Timing models, each written with one corner loaded, from the sign-off constraints of its mode without port"; \
	  echo "# drivers, with propagated clocks on the routed netlist and the SPEF below$(if $(2),,:)"; \
	  $(if $(2),echo "# and the bank's layout view of the same corner ($(BANK_DIR)/snoop_bank_CORNER.lib) in each copy:";) \
	  $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    printf '#   %-26s mode %s, corner %s, constraints/%s%s\n' $(1)_$(mode)_$(corner).lib $(mode) $(corner) \
	      $(1)/$(mode).sdc "$(if $(filter func,$(mode)), (the arcs serve both grades))"; )) \
	  echo "# Every shift model has setup and hold arcs on $(handoff_shift_pins_$(1))."; \
	  $(handoff_manifest_cover_$(1)) \
	  echo "# $(1).gds leaves the cells of the memory macros empty, because the kit has abstracts of them only. The"; \
	  echo "# memories' own layouts must be merged into these cells at the chip. $(1)_empty_cells.txt lists them:"; \
	  grep -v '^#' $(HANDOFF_DIR)/$(4)/$(1)_empty_cells.txt | sed 's/^/#   /'; \
	  $$(if $$(handoff_$(4)_described),echo "# Further files:";) \
	  $$(foreach file,$$(handoff_$(4)_described),printf '#   %-26s %s\n' $$(file) "$$(handoff_about_$(4)_$$(file))"; ) \
	  $(handoff_manifest_blocks_$(1)) \
	  ( cd $$(@D) && sha256sum $$(notdir $$(handoff_$(4)_files)) ); \
	} > $$@.tmp && mv $$@.tmp $$@
	@echo "handoff: wrote $$@"
endef

# Scan chains of a slice layout with the release bank, each chain's length and polarity in every bypass setting,
# from a scan shift simulation of the routed netlists
# $(1) folder of the slice's layout, $(2) folder of its hand-off
define handoff_chains
handoff_$(2)_files += $(HANDOFF_DIR)/$(2)/snoop_slice_chains.txt
$(HANDOFF_DIR)/$(2)/MANIFEST: $(HANDOFF_DIR)/$(2)/snoop_slice_chains.txt

$(HANDOFF_DIR)/$(2)/snoop_slice_chains.txt: $(1)/final.def $(1)/final.v $(BANK_DIR)/final.def $(BANK_DIR)/final.v \
	scripts/scan_chains.py $(SCAN_SHIFT_INPUTS)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "handoff: scan chains of $(2), log in $(HANDOFF_LOGS)/$(2)_scan_shift.log"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift SCAN_SHIFT_DIR=$(HANDOFF_LOGS)/$(2)_scan_shift \
	  SCAN_SHIFT_TOP_DEF=$(1)/final.def SCAN_SHIFT_TOP_NETLIST=$(1)/final.v \
	  SCAN_SHIFT_BANK_DEF=$(BANK_DIR)/final.def SCAN_SHIFT_BANK_NETLIST=$(BANK_DIR)/final.v \
	  > $(HANDOFF_LOGS)/$(2)_scan_shift.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(2)_scan_shift.log; exit 1; }
	python3 -B scripts/scan_chains.py $(HANDOFF_LOGS)/$(2)_scan_shift/check.log snoop_slice > $$@.tmp && mv $$@.tmp $$@
endef

# Port budgets of a partition in every grade and mode, from its sign-off constraints
# $(1) level, $(2) hand-off folder
define handoff_budgets
handoff_$(2)_files += $(HANDOFF_DIR)/$(2)/$(1)_budgets.txt
handoff_$(2)_described += $(1)_budgets.txt
handoff_about_$(2)_$(1)_budgets.txt := port budgets of both grades in every mode, from constraints/$(1)
$(HANDOFF_DIR)/$(2)/MANIFEST: $(HANDOFF_DIR)/$(2)/$(1)_budgets.txt

$(HANDOFF_DIR)/$(2)/$(1)_budgets.txt: scripts/handoff_budgets.py rtl/bank/$(1).v $(wildcard constraints/$(1)/*.sdc)
	@mkdir -p $$(@D)
	$(call handoff_budget_table,$(1),.,$$@.tmp) && mv $$@.tmp $$@
endef

# Budget table of a partition: $(1) level, $(2) folder that holds constraints/, $(3) table to write
handoff_budget_table = python3 -B scripts/handoff_budgets.py --level $(1) --rtl rtl/bank/$(1).v --helper $(HANDOFF_HELPER) \
  --root $(2) $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_GRADE_MODES),\
    --mode "$(firstword $(handoff_grade_$(grade))) $(word 2,$(handoff_grade_$(grade))) $(mode)=constraints/$(1)/$(mode)$(grade_suffix_$(grade)).sdc")) \
  $(foreach mode,$(HANDOFF_SHARED_MODES),--mode "$(mode)=constraints/$(1)/$(mode).sdc") --out $(3)

# BIST and status register map of a slice, with each fail flag's macro in the hand-off netlists
# $(1) hand-off folder, $(2) testbench file whose register constants the map takes
define handoff_registers
handoff_$(1)_files += $(HANDOFF_DIR)/$(1)/snoop_slice_registers.txt
handoff_$(1)_described += snoop_slice_registers.txt
handoff_about_$(1)_snoop_slice_registers.txt := register map with each BIST fail flag's macro instance
$(HANDOFF_DIR)/$(1)/MANIFEST: $(HANDOFF_DIR)/$(1)/snoop_slice_registers.txt

$(HANDOFF_DIR)/$(1)/snoop_slice_registers.txt: scripts/handoff_registers.py doc/interface.rst $(2) \
	$(HANDOFF_DIR)/$(1)/snoop_slice.v $(HANDOFF_DIR)/snoop_bank/snoop_bank.v
	@mkdir -p $$(@D)
	$(call handoff_register_map,doc/interface.rst,$(2),$(1),$$@.tmp) && mv $$@.tmp $$@
endef

# Register map of a slice: $(1) interface specification, $(2) testbench file, $(3) hand-off folder, $(4) map to write
handoff_register_map = python3 -B scripts/handoff_registers.py --level snoop_slice --block snoop_bank --interface $(1) \
  --bench $(2) --netlist $(HANDOFF_DIR)/$(3)/snoop_slice.v --block-netlist $(HANDOFF_DIR)/snoop_bank/snoop_bank.v \
  --macros $(HANDOFF_MEMORY_MASTERS) --out $(4)

# Clock arrival helper that the constraints source, which the budget table does not read
HANDOFF_HELPER := /opt/signoff/sdc.tcl

handoff_manifest_cover_snoop_bank := echo "\# Every arc of the func and shift models is in the bank's layout view of the same corner"; \
  echo "\# ($(BANK_DIR)/snoop_bank_CORNER.lib), which the slice's sign-off reads in every mode.";
handoff_manifest_blocks_snoop_slice := echo "\# The bank's views, with the bank's port budgets of both grades in snoop_bank_budgets.txt, are in the"; \
  echo "\# snoop_bank folder beside this one.";

# Bank folder, with the views that release 3.4's slice holds
$(eval $(call handoff_rules,snoop_bank,,build/snoop_bank,snoop_bank,release $(REL_NUMBER),snoop_bank))
$(eval $(call handoff_budgets,snoop_bank,snoop_bank))

# Folder of release 3.4's slice, which uses none of its spare cells
$(eval $(call handoff_rules,snoop_slice,$(BANK_VIEWS),$(REL_DIR),$(HANDOFF_SLICE),release $(REL_NUMBER),$(REL_LEVEL),))
$(eval $(call handoff_chains,$(REL_DIR),$(HANDOFF_SLICE)))
$(eval $(call handoff_registers,$(HANDOFF_SLICE),$(REL_TREE)/tb/tb_snoop_slice.sv))

# Check that the bank's layout views hold every arc of the bank's models. The slice's sign-off reads these views in
# all three modes, and they are left as they are, since the slice's layout was made with them.
$(HANDOFF_LOGS)/snoop_bank_cover.log: $(foreach corner,$(HANDOFF_CORNERS),$(BANK_DIR)/snoop_bank_$(corner).lib) \
	$(handoff_snoop_bank_models) flow/liberty_arcs.py
	@mkdir -p $(@D)
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_cover_arcs,$(BANK_DIR)/snoop_bank_$$corner.lib,snoop_bank,$$corner,\
	    $(foreach mode,$(HANDOFF_MODEL_MODES),$(HANDOFF_DIR)/snoop_bank/snoop_bank_$(mode)_$$corner.lib)) || failed=1; \
	done > $@.tmp; \
	cat $@.tmp; \
	if [ $$failed -ne 0 ]; then rm -f $@.tmp; exit 1; fi; \
	mv $@.tmp $@

$(HANDOFF_DIR)/snoop_bank/MANIFEST: $(HANDOFF_LOGS)/snoop_bank_cover.log

# Arcs that the shift model has and the func model lacks, and the reverse, at SS
$(HANDOFF_DIR)/model_arcs.txt: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODEL_MODES),\
	$(HANDOFF_DIR)/$(handoff_folder_$(level))/$(level)_$(mode)_ss.lib)) flow/liberty_arcs.py
	python3 -B flow/liberty_arcs.py table \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level) $(foreach mode,$(HANDOFF_MODEL_MODES),$(HANDOFF_DIR)/$(handoff_folder_$(level))/$(level)_$(mode)_ss.lib)) \
	  --title "Arcs of the shift and func timing models at SS that the other mode's model lacks, written by make handoff with flow/liberty_arcs.py" \
	  --out $@

# Slack of each port group with the credit and without it, for every level, grade, mode and corner
$(HANDOFF_DIR)/port_groups.txt: $(foreach folder,$(HANDOFF_FOLDERS),$(HANDOFF_LOGS)/$(folder)_check.log) flow/handoff_slacks.py
	python3 -B flow/handoff_slacks.py table --logs $(HANDOFF_LOGS) --levels $(HANDOFF_FOLDERS) \
	  $(foreach grade,$(GRADES),--grade "$(grade_suffix_$(grade))=$(firstword $(handoff_grade_$(grade))) $(word 2,$(handoff_grade_$(grade)))") \
	  --out $@

# A helper call on a clock that reaches no register must stop the constraint run, and the check must fail on a
# reference-pin file whose port delays are moved by 5 ps and on constraints of the slow corner timed at the fast one.
# The shift model check must fail on the slice's func model, and the bank view check on a view without one arc. The
# empty cell check must fail on a GDS with one more empty cell, whose name the layout merge would have let through,
# and the budget table and register map on a line that they can't read.
HANDOFF_SELFTEST := $(HANDOFF_DIR)/selftest
HANDOFF_SELFTEST_CLOCK := tests/cases/handoff/unresolved_clock.sdc
HANDOFF_SELFTEST_MOVE := tests/cases/handoff/move_delays.py
HANDOFF_SELFTEST_DROP := tests/cases/handoff/drop_arc.py
HANDOFF_SELFTEST_PLANT := tests/cases/handoff/plant_empty_cell.py
HANDOFF_SELFTEST_MASTER := fakeram_512x64
HANDOFF_SELFTEST_BUDGET := tests/cases/handoff/budget_expression.sed
HANDOFF_SELFTEST_ROW := tests/cases/handoff/shift_register_row.sed
handoff_selftest_session = DESIGN=snoop_bank HANDOFF_MODE=func HANDOFF_CORNER=$(1) HANDOFF_SDC=constraints/snoop_bank/func.sdc \
  HANDOFF_NETLIST=build/snoop_bank/final.v HANDOFF_SPEF=$(HANDOFF_DIR)/snoop_bank/snoop_bank.spef HANDOFF_CHECK_SDC=$(2) \
  HANDOFF_SLACKS=$(HANDOFF_SELFTEST)/$(3).slacks $(HANDOFF_STA) flow/handoff_check.tcl > $(HANDOFF_SELFTEST)/$(3).log 2>&1 \
  || { echo "handoff-selftest: FAIL, the $(3) session stopped"; tail -5 $(HANDOFF_SELFTEST)/$(3).log; exit 1; }

handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	@for file in build/snoop_bank/final.v $(HANDOFF_DIR)/snoop_bank/snoop_bank.spef \
	  $(HANDOFF_DIR)/snoop_bank/snoop_bank_func_ss.sdc $(HANDOFF_DIR)/snoop_bank/snoop_bank_func_ss_plain.sdc \
	  $(HANDOFF_DIR)/$(HANDOFF_SLICE)/snoop_slice_func_ss.lib $(BANK_DIR)/snoop_bank_ss.lib \
	  $(foreach mode,$(HANDOFF_MODEL_MODES),$(HANDOFF_DIR)/snoop_bank/snoop_bank_$(mode)_ss.lib) \
	  $(HANDOFF_DIR)/snoop_bank/snoop_bank.gds $(HANDOFF_DIR)/snoop_bank/snoop_bank.v $(HANDOFF_DIR)/$(HANDOFF_SLICE)/snoop_slice.v; do \
	  test -f $$file || { echo "handoff-selftest: FAIL, $$file is missing"; exit 1; }; \
	done
	@cat constraints/snoop_bank/func.sdc $(HANDOFF_SELFTEST_CLOCK) > $(HANDOFF_SELFTEST)/func_unresolved.sdc
	@echo "handoff-selftest: constraints with a helper call on a clock without registers"
	@if DESIGN=snoop_bank HANDOFF_MODE=func HANDOFF_CORNER=ss HANDOFF_GRADE="$(handoff_grade_1000)" \
	  HANDOFF_SDC=$(HANDOFF_SELFTEST)/func_unresolved.sdc HANDOFF_NETLIST=build/snoop_bank/final.v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/snoop_bank/snoop_bank.spef HANDOFF_OUT=$(HANDOFF_SELFTEST)/snoop_bank_func_ss.sdc \
	  HANDOFF_PLAIN_OUT=$(HANDOFF_SELFTEST)/snoop_bank_func_ss_plain.sdc $(HANDOFF_STA) flow/handoff_sdc.tcl \
	  > $(HANDOFF_SELFTEST)/unresolved.log 2>&1; then \
	  echo "handoff-selftest: FAIL, the unresolved helper call passed"; exit 1; fi
	@grep -q "can't be resolved" $(HANDOFF_SELFTEST)/unresolved.log \
	  || { echo "handoff-selftest: FAIL, the run stopped for another reason"; tail -5 $(HANDOFF_SELFTEST)/unresolved.log; exit 1; }
	@test ! -e $(HANDOFF_SELFTEST)/snoop_bank_func_ss.sdc && test ! -e $(HANDOFF_SELFTEST)/snoop_bank_func_ss_plain.sdc \
	  || { echo "handoff-selftest: FAIL, constraints were written"; exit 1; }
	@echo "handoff-selftest: the constraint run stopped: $$(grep -o "at_mean_arrival unused.*resolved" $(HANDOFF_SELFTEST)/unresolved.log | head -1)"
	@echo "handoff-selftest: reference-pin file with every port delay moved by 5 ps"
	@python3 -B $(HANDOFF_SELFTEST_MOVE) $(HANDOFF_DIR)/snoop_bank/snoop_bank_func_ss.sdc $(HANDOFF_SELFTEST)/moved_func_ss.sdc 5
	@$(call handoff_selftest_session,ss,,sourced_ss)
	@$(call handoff_selftest_session,ss,$(HANDOFF_SELFTEST)/moved_func_ss.sdc,moved_ss)
	@if python3 -B flow/handoff_slacks.py compare --label snoop_bank/func/ss --level snoop_bank --mode func \
	  --sourced $(HANDOFF_SELFTEST)/sourced_ss.slacks --reference $(HANDOFF_SELFTEST)/moved_ss.slacks \
	  --tolerance $(HANDOFF_TOLERANCE) > $(HANDOFF_SELFTEST)/moved.log; then \
	  echo "handoff-selftest: FAIL, the check passed the moved delays"; exit 1; fi
	@grep -q '^FAIL snoop_bank/func/ss: .*figures out of it' $(HANDOFF_SELFTEST)/moved.log \
	  || { echo "handoff-selftest: FAIL, the check stopped for another reason"; tail -5 $(HANDOFF_SELFTEST)/moved.log; exit 1; }
	@grep -h '^FAIL' $(HANDOFF_SELFTEST)/moved.log | cut -c1-600
	@echo "handoff-selftest: SS plain-number constraints timed at FF"
	@$(call handoff_selftest_session,ff,,sourced_ff)
	@$(call handoff_selftest_session,ff,$(HANDOFF_DIR)/snoop_bank/snoop_bank_func_ss_plain.sdc,plain_ss_at_ff)
	@if python3 -B flow/handoff_slacks.py compare --label snoop_bank/func/ff --level snoop_bank --mode func \
	  --sourced $(HANDOFF_SELFTEST)/sourced_ff.slacks --plain $(HANDOFF_SELFTEST)/plain_ss_at_ff.slacks \
	  --tolerance $(HANDOFF_TOLERANCE) > $(HANDOFF_SELFTEST)/wrong_corner.log; then \
	  echo "handoff-selftest: FAIL, the check passed SS constraints at FF"; exit 1; fi
	@grep -q '^FAIL snoop_bank/func/ff: .*figures out of it' $(HANDOFF_SELFTEST)/wrong_corner.log \
	  || { echo "handoff-selftest: FAIL, the check stopped for another reason"; tail -5 $(HANDOFF_SELFTEST)/wrong_corner.log; exit 1; }
	@grep -h '^FAIL' $(HANDOFF_SELFTEST)/wrong_corner.log | cut -c1-600
	@echo "handoff-selftest: the slice's func model at SS where its shift model is expected"
	@if $(call handoff_require_arcs,$(HANDOFF_DIR)/$(HANDOFF_SLICE)/snoop_slice_func_ss.lib,snoop_slice,ss) \
	  > $(HANDOFF_SELFTEST)/func_as_shift.log; then \
	  echo "handoff-selftest: FAIL, the shift model check passed the func model"; exit 1; fi
	@grep -q '^FAIL snoop_slice/shift/ss: .*rst_n has no hold arc' $(HANDOFF_SELFTEST)/func_as_shift.log \
	  || { echo "handoff-selftest: FAIL, the check stopped for another reason"; tail -5 $(HANDOFF_SELFTEST)/func_as_shift.log; exit 1; }
	@cat $(HANDOFF_SELFTEST)/func_as_shift.log
	@echo "handoff-selftest: the bank's layout view at SS without the hold arc of scan_enable"
	@python3 -B $(HANDOFF_SELFTEST_DROP) $(BANK_DIR)/snoop_bank_ss.lib $(HANDOFF_SELFTEST)/snoop_bank_ss_dropped.lib \
	  scan_enable clk hold_rising
	@if $(call handoff_cover_arcs,$(HANDOFF_SELFTEST)/snoop_bank_ss_dropped.lib,snoop_bank,ss,\
	  $(foreach mode,$(HANDOFF_MODEL_MODES),$(HANDOFF_DIR)/snoop_bank/snoop_bank_$(mode)_ss.lib)) > $(HANDOFF_SELFTEST)/dropped.log; then \
	  echo "handoff-selftest: FAIL, the bank view check passed the view without the arc"; exit 1; fi
	@grep -q '^FAIL snoop_bank/ss: 1 of .*snoop_bank_shift_ss.lib are missing' $(HANDOFF_SELFTEST)/dropped.log \
	  && grep -q '^  missing: scan_enable related clk hold_rising' $(HANDOFF_SELFTEST)/dropped.log \
	  || { echo "handoff-selftest: FAIL, the check stopped for another reason"; tail -5 $(HANDOFF_SELFTEST)/dropped.log; exit 1; }
	@grep -h '^FAIL\|missing:' $(HANDOFF_SELFTEST)/dropped.log
	@echo "handoff-selftest: the bank's GDS with one more empty cell, of $(HANDOFF_SELFTEST_MASTER)"
	@$(KLAYOUT) -zz -r $(HANDOFF_SELFTEST_PLANT) -rd gds_file=$(HANDOFF_DIR)/snoop_bank/snoop_bank.gds \
	  -rd master=$(HANDOFF_SELFTEST_MASTER) -rd out_file=$(HANDOFF_SELFTEST)/snoop_bank_planted.gds
	@if $(call handoff_empty_cells,$(HANDOFF_SELFTEST)/snoop_bank_planted.gds,snoop_bank,$(HANDOFF_SELFTEST)/planted_empty_cells.txt) \
	  > $(HANDOFF_SELFTEST)/planted.log 2>&1; then \
	  echo "handoff-selftest: FAIL, the empty cell check passed the planted cell"; exit 1; fi
	@grep -q '^gds-empty-cells: error: .*empty cells of other masters than the memories: $(HANDOFF_SELFTEST_MASTER) placed once$$' \
	  $(HANDOFF_SELFTEST)/planted.log \
	  || { echo "handoff-selftest: FAIL, the check stopped for another reason"; tail -5 $(HANDOFF_SELFTEST)/planted.log; exit 1; }
	@test ! -e $(HANDOFF_SELFTEST)/planted_empty_cells.txt || { echo "handoff-selftest: FAIL, a list was written"; exit 1; }
	@grep -h '^gds-empty-cells: error' $(HANDOFF_SELFTEST)/planted.log
	@echo "handoff-selftest: the bank's 850 MHz reset budget given as an expression"
	@mkdir -p $(HANDOFF_SELFTEST)/root/constraints && cp -r constraints/snoop_bank $(HANDOFF_SELFTEST)/root/constraints/
	@sed -f $(HANDOFF_SELFTEST_BUDGET) constraints/snoop_bank/budgets_850.sdc \
	  > $(HANDOFF_SELFTEST)/root/constraints/snoop_bank/budgets_850.sdc
	@if $(call handoff_budget_table,snoop_bank,$(HANDOFF_SELFTEST)/root,$(HANDOFF_SELFTEST)/snoop_bank_budgets.txt) \
	  > $(HANDOFF_SELFTEST)/budgets.log 2>&1; then \
	  echo "handoff-selftest: FAIL, the budget table read the expression"; exit 1; fi
	@grep -q "^handoff-budgets: error: can't read line [0-9]* of constraints/snoop_bank/budgets_850.sdc: set reset_budget \[expr" \
	  $(HANDOFF_SELFTEST)/budgets.log \
	  || { echo "handoff-selftest: FAIL, the table stopped for another reason"; tail -5 $(HANDOFF_SELFTEST)/budgets.log; exit 1; }
	@test ! -e $(HANDOFF_SELFTEST)/snoop_bank_budgets.txt || { echo "handoff-selftest: FAIL, a table was written"; exit 1; }
	@grep -h '^handoff-budgets: error' $(HANDOFF_SELFTEST)/budgets.log
	@echo "handoff-selftest: the register table with BIST_FAIL's access moved into the gap before its column"
	@sed -f $(HANDOFF_SELFTEST_ROW) doc/interface.rst > $(HANDOFF_SELFTEST)/interface.rst
	@! cmp -s doc/interface.rst $(HANDOFF_SELFTEST)/interface.rst \
	  || { echo "handoff-selftest: FAIL, $(HANDOFF_SELFTEST_ROW) changed nothing"; exit 1; }
	@if $(call handoff_register_map,$(HANDOFF_SELFTEST)/interface.rst,$(REL_TREE)/tb/tb_snoop_slice.sv,$(HANDOFF_SLICE),$(HANDOFF_SELFTEST)/snoop_slice_registers.txt) \
	  > $(HANDOFF_SELFTEST)/registers.log 2>&1; then \
	  echo "handoff-selftest: FAIL, the register map read the moved row"; exit 1; fi
	@grep -q "^handoff-registers: error: can't parse line [0-9]* of $(HANDOFF_SELFTEST)/interface.rst in the APB registers table" \
	  $(HANDOFF_SELFTEST)/registers.log \
	  || { echo "handoff-selftest: FAIL, the map stopped for another reason"; tail -5 $(HANDOFF_SELFTEST)/registers.log; exit 1; }
	@test ! -e $(HANDOFF_SELFTEST)/snoop_slice_registers.txt || { echo "handoff-selftest: FAIL, a map was written"; exit 1; }
	@grep -h '^handoff-registers: error' $(HANDOFF_SELFTEST)/registers.log | cut -c1-200
	@echo "handoff-selftest: PASS, every bad input failed"
