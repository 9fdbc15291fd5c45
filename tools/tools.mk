# Tool commands and synthesis targets

# Tools
SYNTH := gatesyn
PNR := laypnr
PNR_EXE := $(shell command -v $(PNR))
SIM := poppy sim
SIM_VERILATE := poppy verilate
EQCHECK := eqcheck

# Thread counts
# The layouts repeat exactly only at the thread count that they were made with, and the recorded ones used 8.
SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4
PNR_THREADS ?= 8
SIM_THREADS ?= 2

# Messages of the place-and-route tool that say a constraint matched nothing
PNR_UNMATCHED := STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0471|STA-0472

# Procs that hold the place-and-route tool's own commands, which the layout scripts call by neutral names
LAYOUT_HOOKS := tools/hooks/laypnr.tcl

# Canned command lines
PNR_RUN = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR) -no_splash -threads $(PNR_THREADS) -exit
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Four-state simulation: $(call SIM_FOUR_STATE,FILE_LIST,TOP,SEED,PLUSARGS)
SIM_FOUR_STATE = $(SIM) -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) -j $(SIM_THREADS) $(4)
# Start one module from random two-state values: $(call SIM_RANDOM_START,SEED,MODULE)
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

# Two-state bench binary: $(call SIM_BUILD,FOLDER,TOP,THREADS,FILES) writes $(call SIM_BINARY,FOLDER,TOP)
SIM_BUILD = $(SIM_VERILATE) --binary --timing -Wno-fatal -j $(3) --timescale 1ns/1ps --top-module $(2) --Mdir $(1) $(4)
SIM_BINARY = $(1)/V$(2)
SIM_BUILD_ERROR := %Error

# Slow-corner Liberty of the cells in three thresholds, then the macros
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(addprefix $(ASAP7_NLDM)/,fakeram_256x128.lib fakeram7_256x32.lib fakeregfile_128x64.lib)

# RTL in the order of the file list
RTL_LIST ?= rtl/files.f
RTL_SOURCES = $(wildcard $(filter-out +% -%,$(shell sed -e 's/\#.*//' -e 's://.*::' $(RTL_LIST) 2>/dev/null)))
BANK_SOURCES = $(filter-out rtl/top/%,$(RTL_SOURCES))

# Largest share of SLVT cells at each level, in percent
SLVT_LIMIT_PCT ?= 35

.PHONY: synth-bank synth-slice equivalence-bank

# Synthesis, redone when the content of the RTL, the constraints or the script changes
synth-bank: build/snoop_bank/synth.v
synth-slice: build/snoop_slice/synth.v

$(eval $(call content_stamp,build/snoop_bank/stamps/synth,tools/synth.tcl $(RTL_LIST) $(BANK_SOURCES) \
  $(LAYOUT_SDC_snoop_bank)))
build/snoop_bank/synth.v: build/snoop_bank/stamps/synth
	@mkdir -p $(@D)
	@echo "synth-bank: log in $(@D)/synth.log"
	$(SYNTH_RUN) snoop_bank $(@D) $(SYNTH_THREADS) $(SLVT_LIMIT_PCT) $(RTL_LIST) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }
	@grep -h '^synth:\|FLOW-040' $(@D)/synth.log

$(eval $(call content_stamp,build/snoop_slice/stamps/synth,tools/synth.tcl $(RTL_LIST) $(RTL_SOURCES) \
  $(LAYOUT_SDC_snoop_slice) constraints/snoop_bank/flow_budgets.sdc))
build/snoop_slice/synth.v: build/snoop_slice/stamps/synth
	@mkdir -p $(@D)
	@echo "synth-slice: log in $(@D)/synth.log"
	$(SYNTH_RUN) snoop_slice $(@D) $(SYNTH_THREADS) $(SLVT_LIMIT_PCT) $(RTL_LIST) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }
	@grep -h '^synth:\|FLOW-040' $(@D)/synth.log

# Bank equivalence against the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder with its
# inputs one level down. After the scan swap, give EQUIV_SCAN=1: scan_enable is held at 0 and scan_out is left out.
# A fragment that sets EQUIV_NETLIST after this include also names that netlist as a prerequisite of equivalence-bank.
EQUIV_NETLIST ?= build/snoop_bank/synth.v
EQCHECK_HINTS ?= build/snoop_bank/stages
EQUIV_SCAN ?= 0
EQCHECK_CONSTANTS = $(if $(filter 1,$(EQUIV_SCAN)),constants: {scan_enable: 0})
empty :=
space := $(empty) $(empty)
comma := ,
EQCHECK_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(lib)'))

equivalence-bank: $(EQUIV_NETLIST)
	@echo "equivalence-bank: $(EQUIV_NETLIST) against the RTL"
	work=$$(realpath -m build/snoop_bank/eqcheck) && rm -rf $$work && mkdir -p $$work/inputs && \
	$(SYNTH) ref --top snoop_bank $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) \
	  $(if $(filter 1,$(EQUIV_SCAN)),--remove-port scan_out) \
	  --findings $$work/inputs/ref.findings -o $$work/inputs/ref.v $(BANK_SOURCES) && \
	$(if $(filter 1,$(EQUIV_SCAN)),tclsh tools/eqcheck/drop_port.tcl snoop_bank scan_out $(EQUIV_NETLIST) $$work/inputs/netlist.v,cp $(EQUIV_NETLIST) $$work/inputs/netlist.v) && \
	cp -r $(EQCHECK_HINTS) $$work/inputs/stages && \
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|@CONSTANTS@|$(EQCHECK_CONSTANTS)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/eqcheck/snoop_bank.yaml > $$work/job.yaml && \
	cd $$work && $(EQCHECK) --config job.yaml
	@echo "equivalence-bank: equivalent"

# Equivalence of the cones that scripts/eco_cones.py wrote into a folder, one check a cone, against the slow-corner
# Liberty of the cells. The checker refuses a path through a link, so it runs in the real folder.
# $(call EQUIV_CONES,FOLDER)
EQUIV_CONE_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQUIV_CONES = work=$$(realpath $(1)) && proved=0 && total=0 && \
	while read -r index netlist_name reference_name; do \
	  total=$$((total + 1)); \
	  ( cd $$work && $(EQCHECK) inputs/golden$$index.v inputs/candidate$$index.v --top cone \
	    $(addprefix --lib ,$(EQUIV_CONE_LIBS)) --threads $(EQUIV_THREADS) --wall 600 --report cone$$index.json \
	    --log cone$$index.log > cone$$index.out 2>&1 ); status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^EQUIVALENT' $$work/cone$$index.out; then \
	    proved=$$((proved + 1)); echo "eco-cones: next state of $$netlist_name equals $$reference_name's"; \
	  else \
	    echo "eco-cones: next state of $$netlist_name is not proved equal to $$reference_name's (exit $$status):"; \
	    grep -v '^generated-by' $$work/cone$$index.out | head -8; \
	  fi; \
	done < $$work/cones.txt && \
	echo "eco-cones: $$proved of $$total cones proved" && test $$total -gt 0 && test $$proved -eq $$total

