# Hand-off views of both levels

HANDOFF_DIR := build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_LEVELS := snoop_bank snoop_slice
HANDOFF_FOLDERS := $(HANDOFF_LEVELS)
HANDOFF_MODES := func bist shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_TOLERANCE ?= 0.2
HANDOFF_RELEASE := 3.0
HANDOFF_GRADE := 1.0 GHz grade, main clock period 1.0 ns at SS

# Take the routed databases as they stand. The routed database and the finishing stage's content stamp are marked
# old, so a hand-off never runs the layout again, and makes again only the views, GDS and hand-off files whose
# inputs changed.
HANDOFF_KEEP := $(foreach level,$(HANDOFF_LEVELS),-o build/$(level)/10_detail_route.odb -o build/$(level)/stamps/11_finish)
HANDOFF_MAKEFILES := $(firstword $(MAKEFILE_LIST)) \
  $(shell grep -Eqs '^\s*-?include\s.*flow/handoff\.mk' $(firstword $(MAKEFILE_LIST)) || echo flow/handoff.mk)

.PHONY: handoff handoff-files handoff-selftest handoff-always

handoff-always:

handoff:
	@for folder in $(addprefix build/,$(HANDOFF_LEVELS)); do \
	  for file in final.odb final.def final.v; do \
	    test -f $$folder/$$file || { echo "handoff: $$folder/$$file is missing, so there is nothing to hand off"; exit 1; }; \
	  done; \
	  mkdir -p $$folder/logs; \
	done
	@$(MAKE) --no-print-directory $(addprefix -f ,$(HANDOFF_MAKEFILES)) $(HANDOFF_KEEP) handoff-files

handoff-files: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/MANIFEST)
	@echo "handoff: $(foreach folder,$(HANDOFF_FOLDERS),$(HANDOFF_DIR)/$(folder))"

# Files, constraints, their check and the manifest of one level
# $(1) level, $(2) views of blocks inside it, $(3) folder of its layout, $(4) folder of its hand-off, $(5) release,
# $(6) table of the spare cells that the revision uses
define handoff_rules
handoff_$(4)_sdc := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(4)/$(1)_$(mode)_$(corner).sdc))
handoff_$(4)_files := $(addprefix $(HANDOFF_DIR)/$(4)/,$(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(1).v $(1).spef $(1)_spares.txt) $$(handoff_$(4)_sdc)

$(HANDOFF_DIR)/$(4)/$(1).gds: $(3)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(4)/$(1).lef: $(3)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(4)/$(1)_%.lib: $(3)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(4)/$(1).v: $(3)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# ASAP7 has one set of RC rules, so one extraction serves every corner.
$(HANDOFF_DIR)/$(4)/$(1).spef: $(3)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# Every spare cell with its group, kind and place, for a later change in metal alone
$(HANDOFF_DIR)/$(4)/$(1)_spares.txt: $(3)/final.def scripts/spare_cells.py $(6)
	@mkdir -p $$(@D)
	python3 -B scripts/spare_cells.py $(1) $$< $(if $(6),--uses $(6)) --out $$@.tmp && mv $$@.tmp $$@

# One file a mode and corner, because the port delays count from the corner's own mean clock arrival
$(HANDOFF_DIR)/$(4)/$(1)_%.sdc: $(3)/final.odb $(3)/final.spef flow/handoff_sdc.tcl $(BACKEND_SCRIPTS) \
	flow/$(1)/backend.tcl $(wildcard constraints/$(1)/*.sdc) $(2)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@stem=$$*; echo "handoff: $(1) constraints, mode $$$${stem%_*}, corner $$$${stem##*_}"; \
	DESIGN=$(1) RESULTS=$(3) HANDOFF_MODE=$$$${stem%_*} HANDOFF_CORNER=$$$${stem##*_} HANDOFF_OUT=$$@ \
	  $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(4)_$$*_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(4)_$$*_sdc.log; rm -f $$@; exit 1; }
	@grep -h 'mean arrival' $(HANDOFF_LOGS)/$(4)_$$*_sdc.log

# Time each hand-off file alone on the final netlist against the sourced constraints of its mode and corner
$(HANDOFF_LOGS)/$(4)_check.log: $$(handoff_$(4)_sdc) $(3)/final.v $(3)/final.spef flow/handoff_check.tcl $(2)
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $$@.tmp; failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    stem=$(HANDOFF_LOGS)/$(4)_$$$${mode}_$$$${corner}; \
	    echo "handoff-check: $(1) $$$$mode at $$$$corner, logs in $$$${stem}_*.log"; \
	    for kind in sourced handoff; do \
	      sdc=$$$$([ $$$$kind = handoff ] && echo $(HANDOFF_DIR)/$(4)/$(1)_$$$${mode}_$$$${corner}.sdc); \
	      log=$$$${stem}_$$$$kind.log; \
	      DESIGN=$(1) RESULTS=$(3) HANDOFF_MODE=$$$$mode HANDOFF_CORNER=$$$$corner HANDOFF_NETLIST=$(3)/final.v \
	        HANDOFF_SPEF=$(3)/final.spef HANDOFF_CHECK_SDC=$$$$sdc HANDOFF_SLACKS=$$$${stem}.slacks \
	        HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) $(PNR_RUN) flow/handoff_check.tcl > $$$$log 2>&1; \
	      status=$$$$?; \
	      grep -h '^\(PASS\|FAIL\)' $$$$log | tee -a $$@.tmp; \
	      if [ $$$$status -ne 0 ]; then \
	        grep -q '^FAIL' $$$$log || { echo "FAIL $(1)/$$$$mode/$$$$corner: the timer stopped" | tee -a $$@.tmp; tail -5 $$$$log; }; \
	        failed=$$$$((failed + 1)); \
	        break; \
	      fi; \
	    done; \
	  done; \
	done; \
	echo "handoff-check: $(1), $$$$(grep -c '^PASS' $$@.tmp) passed, $$$$failed failed"; \
	test $$$$failed -eq 0 && mv $$@.tmp $$@

$(HANDOFF_DIR)/$(4)/MANIFEST: $$(handoff_$(4)_files) $(HANDOFF_LOGS)/$(4)_check.log handoff-always
	@{ \
	  echo "# Hand-off views of $(1), release $(5), for the $(HANDOFF_GRADE), written by make handoff"; \
	  echo "# Commit $$$$(git rev-parse HEAD) ($$$$(git log -1 --format=%s))"; \
	  changed=$$$$(git status --porcelain -- Makefile flow constraints scripts tools | wc -l); \
	  if [ $$$$changed -ne 0 ]; then echo "# The checkout had $$$$changed changed or new files under the flow, constraints, scripts and tools"; fi; \
	  echo "# Built from $(3)/final.odb of $$$$(date -u -r $(3)/final.odb '+%Y-%m-%d %H:%M UTC')"; \
	  echo "# One SPEF serves every corner, because ASAP7 has one set of RC rules. The constraints are given for each"; \
	  echo "# mode and corner, because their port delays count from that corner's mean clock arrival."; \
	  echo "# Each constraint file was timed alone against the sourced constraints, $$$$(grep -c '^PASS' $(HANDOFF_LOGS)/$(4)_check.log) of $$$$(grep -c . $(HANDOFF_LOGS)/$(4)_check.log) passed."; \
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

$(eval $(call handoff_rules,snoop_bank,,build/snoop_bank,snoop_bank,$(HANDOFF_RELEASE)))
$(eval $(call handoff_rules,snoop_slice,$(BANK_VIEWS),build/snoop_slice,snoop_slice,$(HANDOFF_RELEASE)))
$(eval $(call handoff_chains,build/snoop_slice,snoop_slice))

# A helper call on a clock that reaches no register must stop the constraint run, and constraints of the slow corner
# timed at the fast one must fail the check
HANDOFF_SELFTEST := $(HANDOFF_DIR)/selftest
HANDOFF_SELFTEST_CLOCK := tests/cases/handoff/unresolved_clock.sdc

handoff-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)
	@for file in build/snoop_bank/final.odb build/snoop_bank/final.spef build/snoop_bank/final.v \
	  $(HANDOFF_DIR)/snoop_bank/snoop_bank_func_ss.sdc; do \
	  test -f $$file || { echo "handoff-selftest: FAIL, $$file is missing"; exit 1; }; \
	done
	@cat constraints/snoop_bank/func.sdc $(HANDOFF_SELFTEST_CLOCK) > $(HANDOFF_SELFTEST)/func_unresolved.sdc
	@echo "handoff-selftest: constraints with a helper call on a clock without registers"
	@if DESIGN=snoop_bank HANDOFF_MODE=func HANDOFF_CORNER=ss HANDOFF_SDC=$(HANDOFF_SELFTEST)/func_unresolved.sdc \
	  HANDOFF_OUT=$(HANDOFF_SELFTEST)/snoop_bank_func_ss.sdc $(PNR_RUN) flow/handoff_sdc.tcl \
	  > $(HANDOFF_SELFTEST)/unresolved.log 2>&1; then \
	  echo "handoff-selftest: FAIL, the unresolved helper call passed"; exit 1; fi
	@grep -q "can't be resolved" $(HANDOFF_SELFTEST)/unresolved.log \
	  || { echo "handoff-selftest: FAIL, the run stopped for another reason"; tail -5 $(HANDOFF_SELFTEST)/unresolved.log; exit 1; }
	@test ! -e $(HANDOFF_SELFTEST)/snoop_bank_func_ss.sdc \
	  || { echo "handoff-selftest: FAIL, constraints were written"; exit 1; }
	@echo "handoff-selftest: the constraint run stopped: $$(grep -o "at_mean_arrival unused.*resolved" $(HANDOFF_SELFTEST)/unresolved.log | head -1)"
	@echo "handoff-selftest: SS constraints timed at FF"
	@for sdc in "" $(HANDOFF_DIR)/snoop_bank/snoop_bank_func_ss.sdc; do \
	  DESIGN=snoop_bank HANDOFF_MODE=func HANDOFF_CORNER=ff HANDOFF_NETLIST=build/snoop_bank/final.v \
	    HANDOFF_SPEF=build/snoop_bank/final.spef HANDOFF_CHECK_SDC=$$sdc HANDOFF_SLACKS=$(HANDOFF_SELFTEST)/func_ff.slacks \
	    HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) $(PNR_RUN) flow/handoff_check.tcl > $(HANDOFF_SELFTEST)/wrong_corner$${sdc:+_handoff}.log 2>&1; \
	  status=$$?; \
	  if [ -z "$$sdc" ] && [ $$status -ne 0 ]; then \
	    echo "handoff-selftest: FAIL, the sourced session stopped"; tail -5 $(HANDOFF_SELFTEST)/wrong_corner.log; exit 1; fi; \
	  if [ -n "$$sdc" ] && [ $$status -eq 0 ]; then \
	    echo "handoff-selftest: FAIL, the check passed SS constraints at FF"; exit 1; fi; \
	done
	@grep -q '^FAIL snoop_bank/func/ff: .*figures out of it' $(HANDOFF_SELFTEST)/wrong_corner_handoff.log \
	  || { echo "handoff-selftest: FAIL, the check stopped for another reason"; tail -5 $(HANDOFF_SELFTEST)/wrong_corner_handoff.log; exit 1; }
	@grep -h '^FAIL' $(HANDOFF_SELFTEST)/wrong_corner_handoff.log | cut -c1-400
	@echo "handoff-selftest: PASS, both bad inputs failed"
