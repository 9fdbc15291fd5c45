# Layout stages from the clock tree to GDS and the hand-off views

KLAYOUT ?= klayout
BACKEND_SCRIPTS := flow/common.tcl flow/backend.tcl
ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
ASAP7_LAYER_TECH := $(ASAP7_PLATFORM)/KLayout/asap7.lyt
ASAP7_CELL_LEFS := $(foreach flavor,R L SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
ASAP7_CELL_GDS := $(foreach flavor,R L SL,$(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
level_views = $(or $(2),build/$(1))/$(1).lef $(foreach corner,ss tt ff,$(or $(2),build/$(1))/$(1)_$(corner).lib \
  $(or $(2),build/$(1))/$(1)_$(corner)_clock.tcl) $(or $(2),build/$(1))/final.spef
BANK_VIEWS := $(call level_views,snoop_bank)
SLICE_VIEWS := $(call level_views,snoop_slice,$(SLICE_DIR))

.PHONY: route-bank gds-bank views-bank route-slice gds-slice views-slice pin-slice

route-bank: $(BANK_DIR)/final.def
gds-bank: $(BANK_DIR)/final.gds
views-bank: $(BANK_VIEWS)
route-slice: $(SLICE_DIR)/final.def
gds-slice: $(SLICE_DIR)/final.gds
views-slice: $(SLICE_VIEWS)
pin-slice: $(PIN_SLICE_DIR)/final.def

# Run one back-end script for a level, with its log beside the results
# $(1) level, $(2) script, $(3) log name, $(4) more environment, $(5) results folder, build/LEVEL if empty
define backend_step
	@mkdir -p $(or $(5),build/$(1))/logs
	@echo "$(notdir $(or $(5),build/$(1))): $(3)"
	DESIGN=$(1) RESULTS=$(or $(5),build/$(1)) $(4) $(PNR_RUN) $(2) > $(or $(5),build/$(1))/logs/$(3).log 2>&1 \
	  || { tail -20 $(or $(5),build/$(1))/logs/$(3).log; exit 1; }
endef

# Files that every back-end session of a level reads besides its script and the database before it. From the clock
# tree on, the top reads the bank's own views, and the sessions call the layout hooks.
backend_inputs = $(call level_inputs,$(1)) $(BACKEND_SCRIPTS) flow/$(1)/backend.tcl $(backend_blocks_$(1)) \
  $(wildcard flow/$(1)/clock_trunk.tcl) $(LAYOUT_HOOKS)
backend_blocks_snoop_slice = $(BANK_VIEWS)
BACKEND_STAGES := 8_clock_tree 9_route 11_finish views

# Stages of one level after placement
# $(1) level, $(2) results folder
define backend_rules
$(call content_stamp,$(2)/stamps/8_clock_tree,$(2)/7_detail_place.odb $(2)/7_detail_place.def \
  flow/clock_tree.tcl)
$(2)/8_clock_tree.odb: $(2)/stamps/8_clock_tree
	$$(call backend_step,$(1),flow/clock_tree.tcl,8_clock_tree,,$(2))
	@grep -h "^Hold repair:" $(2)/logs/8_clock_tree.log

$(call content_stamp,$(2)/stamps/9_route,$(2)/8_clock_tree.odb flow/route.tcl)
$(2)/10_detail_route.odb: $(2)/stamps/9_route
	$$(call backend_step,$(1),flow/route.tcl,9_route,,$(2))
	@grep -h "^Global route repaired:\|^Detailed route violations:" $(2)/logs/9_route.log

$(call content_stamp,$(2)/stamps/11_finish,$(2)/10_detail_route.odb flow/finish.tcl)
$(2)/final.odb $(2)/final.def $(2)/final.v &: $(2)/stamps/11_finish
	$$(call backend_step,$(1),flow/finish.tcl,11_finish,,$(2))
	@grep -h "^Final:" $(2)/logs/11_finish.log

# Views of a level, one corner a session. The slow corner's session also writes the abstract and the parasitics.
$(call content_stamp,$(2)/stamps/views,$(2)/final.odb flow/views.tcl)
$(2)/$(1)_tt.lib $(2)/$(1)_tt_clock.tcl &: $(2)/stamps/views
	$$(call backend_step,$(1),flow/views.tcl,12_views_tt,VIEW_CORNER=tt,$(2))

$(2)/$(1)_ff.lib $(2)/$(1)_ff_clock.tcl &: $(2)/stamps/views
	$$(call backend_step,$(1),flow/views.tcl,12_views_ff,VIEW_CORNER=ff,$(2))

$(2)/$(1)_ss.lib $(2)/$(1)_ss_clock.tcl $(2)/$(1).lef $(2)/final.spef &: $(2)/stamps/views
	$$(call backend_step,$(1),flow/views.tcl,12_views_ss,VIEW_CORNER=ss,$(2))

$(addprefix $(2)/stamps/,$(BACKEND_STAGES)): $(call backend_inputs,$(1))
endef

$(eval $(call backend_rules,snoop_bank,build/snoop_bank))
$(eval $(call backend_rules,snoop_slice,$(PIN_SLICE_DIR)))

# GDS: the routed DEF with the kit's cell layouts, and at the top the bank's own GDS
# $(1) level, $(2) LEF of macros and blocks, $(3) GDS of blocks, $(4) results folder
define gds_rule
$(call content_stamp,$(4)/stamps/13_gds,$(4)/final.def scripts/gds_merge.py $(2) $(3))
$(4)/final.gds: $(4)/stamps/13_gds
	@echo "$(notdir $(4)): GDS"
	$(KLAYOUT) -zz -r scripts/gds_merge.py -rd layer_tech=$(ASAP7_LAYER_TECH) -rd def_file=$(4)/final.def \
	  -rd lef_files="$(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ASAP7_CELL_LEFS) $(2)" \
	  -rd gds_files="$(ASAP7_CELL_GDS) $(3)" -rd empty_cells='^fake' -rd out_file=$$@ \
	  > $(4)/logs/13_gds.log 2>&1 || { tail -20 $(4)/logs/13_gds.log; rm -f $$@; exit 1; }
	@grep -h "^gds_merge: wrote" $(4)/logs/13_gds.log
endef

$(eval $(call gds_rule,snoop_bank,$(addprefix $(ASAP7_PLATFORM)/lef/,fakeram_256x128.lef fakeram7_256x32.lef),,build/snoop_bank))

# Clock branches from the slice's root to each bank's clock pin, at the clock tree stage with the tree builder's
# estimates and on the routed layout with the sign-off parasitics
.PHONY: clock-branches
BRANCH_CORNER ?= ss
clock-branches:
	@mkdir -p $(SLICE_DIR)/logs
	DESIGN=snoop_slice RESULTS=$(SLICE_DIR) BRANCH_STAGE=8_clock_tree BRANCH_CORNER=$(BRANCH_CORNER) \
	  $(PNR_RUN) scripts/clock_branches.tcl \
	  > $(SLICE_DIR)/logs/clock_branches_estimate.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/clock_branches_estimate.log; exit 1; }
	DESIGN=snoop_slice RESULTS=$(SLICE_DIR) BRANCH_STAGE=final BRANCH_CORNER=$(BRANCH_CORNER) \
	  BRANCH_SPEF=$(SIGNOFF_OUT)/$(REL_LEVEL)/parasitics/$(shell echo $(BRANCH_CORNER) | tr a-z A-Z).spef $(PNR_RUN) scripts/clock_branches.tcl \
	  > $(SLICE_DIR)/logs/clock_branches_routed.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/clock_branches_routed.log; exit 1; }
	@grep -h "^clock-branches\|^  " $(SLICE_DIR)/logs/clock_branches_estimate.log $(SLICE_DIR)/logs/clock_branches_routed.log

# Pictures of the routed levels, from their final DEFs
.PHONY: picture-final
picture-final: $(BANK_DIR)/final.png $(SLICE_DIR)/final.png

$(eval $(call content_stamp,$(BANK_DIR)/stamps/picture_final,$(BANK_DIR)/final.def scripts/picture.tcl))
$(BANK_DIR)/final.png: $(BANK_DIR)/stamps/picture_final
	@echo "picture: snoop_bank final"
	PICTURE_DEF=$(BANK_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_LEFS="$(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram7_256x32.lef" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit scripts/picture.tcl \
	  > $(BANK_DIR)/logs/picture_final.log 2>&1 || { tail -20 $(BANK_DIR)/logs/picture_final.log; exit 1; }

$(eval $(call content_stamp,$(SLICE_DIR)/stamps/picture_final,$(SLICE_DIR)/final.def $(BANK_DIR)/snoop_bank.lef \
  scripts/picture.tcl))
$(SLICE_DIR)/final.png: $(SLICE_DIR)/stamps/picture_final
	@echo "picture: snoop_slice final"
	PICTURE_DEF=$(SLICE_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_LEFS="$(ASAP7_LEF)/fakeregfile_128x64.lef $(BANK_DIR)/snoop_bank.lef" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit scripts/picture.tcl \
	  > $(SLICE_DIR)/logs/picture_final.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/picture_final.log; exit 1; }
