# Layout, one set of targets a level

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

TOOLS_MK ?= $(PROJECT_ROOT)/tools/tools.mk
include $(TOOLS_MK)

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
SYNTH_DIR ?= $(PROJECT_ROOT)/build/synth
IMAGE_EXE ?= openroad
LEVELS = afc_slice afc_loop afc_top
PARTITIONS = afc_slice afc_loop
PLACE_SCRIPTS = floorplan_util.tcl pdn_block.tcl keep_registers.tcl spares.tcl scan_insert.tcl scan_stitch.tcl place_repair.tcl

# The platform sets its own list after the design's, so it goes on the command line.
# DFFHQx4 has no scan twin, and the HB delay cells stay out until hold repair
# (HOLD_DELAY_CELLS in common/back_end.mk).
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFL* DFFHQx4* DFFASRHQN*

results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
reports = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  FLOW_BUILD=$(FLOW_BUILD) \
  SYNTH_DIR=$(SYNTH_DIR) \
  OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  -o $(call results,$(1))/1_2_yosys.v \
  -o $(call results,$(1))/1_2_yosys.sdc

.DEFAULT_GOAL := all
.PHONY: all partitions
all: $(addsuffix -image,$(LEVELS))
partitions: $(addsuffix -abstract,$(PARTITIONS))

# DEF and netlist of a stage
define STAGE_RULES
$(call results,$(1))/$(2).def: $(call results,$(1))/$(2).odb
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/write_def.tcl \
	  RUN_LOG_NAME_STEM=$(2)_def DEF_STAGE=$(2)

$(call results,$(1))/$(2).v: $(call results,$(1))/$(2).odb
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/write_netlist.tcl \
	  RUN_LOG_NAME_STEM=$(2)_netlist NETLIST_STAGE=$(2)
endef

DOC_IMAGE_WIDTH_afc_loop = 450

define LEVEL_RULES

# Synthesis output, staged where the flow expects it; a new netlist or a
# change of the level's floorplan or placement settings clears every later stage.
$(call results,$(1))/1_2_yosys.v: $(SYNTH_DIR)/$(1)/$(1).v $(SYNTH_DIR)/$(1)/$(1).sdc \
  $(wildcard $(FLOW_DIR)/$(1)/*.mk $(FLOW_DIR)/$(1)/*.tcl) $(addprefix $(FLOW_DIR)/common/,$(PLACE_SCRIPTS))
	mkdir -p $$(dir $$@)
	rm -f $$(dir $$@)/1_synth.* $$(dir $$@)/2_* $$(dir $$@)/3_*
	cp $(SYNTH_DIR)/$(1)/$(1).v $$@
	cp $(SYNTH_DIR)/$(1)/$(1).sdc $(call results,$(1))/1_2_yosys.sdc

.PHONY: $(1)-floorplan $(1)-place $(1)-gp $(1)-def $(1)-netlist $(1)-report $(1)-image $(1)-final-image $(1)-doc-image $(1)-clean
$(1)-floorplan: $(call results,$(1))/1_2_yosys.v
	$(call orfs,$(1)) floorplan

$(1)-place: $(call results,$(1))/3_place.odb

$(call results,$(1))/3_place.odb: $(call results,$(1))/1_2_yosys.v
	$(call orfs,$(1)) place

$(1)-def: $(call results,$(1))/3_place.def

# Netlist after scan stitching and placement, for the equivalence check
$(1)-netlist: $(call results,$(1))/3_place.v

# First global placement, with the chains stitched, for a quick look
$(1)-gp: $(call results,$(1))/3_1_place_gp_skip_io.def $(call results,$(1))/3_1_place_gp_skip_io.v

$(call results,$(1))/3_1_place_gp_skip_io.odb: $(call results,$(1))/1_2_yosys.v
	$(call orfs,$(1)) $$@

$(1)-report: $(call results,$(1))/3_place.odb
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/report_place.tcl RUN_LOG_NAME_STEM=3_place_summary

$(1)-image: $(call reports,$(1))/3_place.png

$(call reports,$(1))/3_place.png: $(call results,$(1))/3_place.def
	QT_QPA_PLATFORM=offscreen $(call orfs,$(1)) run OPENROAD_EXE=$(IMAGE_EXE) \
	  RUN_SCRIPT=$(FLOW_DIR)/common/save_image.tcl RUN_LOG_NAME_STEM=3_place_image \
	  IMAGE_DEF=$$< IMAGE_FILE=$$@

# Picture of the routed layout
$(1)-final-image: $(call reports,$(1))/6_final.png

$(call reports,$(1))/6_final.png: $(call results,$(1))/6_final.def
	QT_QPA_PLATFORM=offscreen $(call orfs,$(1)) run OPENROAD_EXE=$(IMAGE_EXE) \
	  RUN_SCRIPT=$(FLOW_DIR)/common/save_image.tcl RUN_LOG_NAME_STEM=6_final_image \
	  IMAGE_DEF=$$< IMAGE_FILE=$$@

# The picture of the routed layout in the documents, 1,200 pixels wide (the
# loop, which stands upright, 450)
$(1)-doc-image: $(call results,$(1))/6_final.def
	QT_QPA_PLATFORM=offscreen $(call orfs,$(1)) run OPENROAD_EXE=$(IMAGE_EXE) \
	  RUN_SCRIPT=$(FLOW_DIR)/common/save_image.tcl RUN_LOG_NAME_STEM=6_final_doc_image \
	  IMAGE_DEF=$$< IMAGE_FILE=$(PROJECT_ROOT)/doc/images/$(1)_routed.png IMAGE_WIDTH=$(or $(DOC_IMAGE_WIDTH_$(1)),1200)

$(1)-clean:
	rm -rf $(FLOW_BUILD)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call LEVEL_RULES,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,3_1_place_gp_skip_io 3_place,$(eval $(call STAGE_RULES,$(level),$(stage)))))

# Clock tree, routing and the final layout of each level. The stock flow
# does not see our hooks, so a changed hook clears its stage and the later ones.
# Routing ends with the hold ECO on the routed layout, whose database then
# stands for the routed one. Hold repair takes the router's own options from
# ROUTER_TCL, which the tools' make include names.
CTS_SCRIPTS = back_end.mk cts_pre.tcl cts_post.tcl scan_order.tcl clock_trunk.tcl late_clock.tcl
GRT_SCRIPTS = grt_pre.tcl
ROUTE_SCRIPTS = route_pre.tcl hold_eco.tcl back_end.mk

# The router's DRC reports in the order the stage writes them. The hold ECO
# writes one only where it reroutes, and the last one written must be clean.
ROUTE_DRC_REPORTS = 5_route_drc.rpt 5_4_hold_eco_func_drc.rpt 5_4_hold_eco_shift_drc.rpt

define BACK_END_RULES
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final
$(1)-cts: $(call results,$(1))/4_cts.odb
$(1)-grt: $(call results,$(1))/5_1_grt.odb
$(1)-route: $(call results,$(1))/5_route.odb
$(1)-final: $(call results,$(1))/6_final.def $(call results,$(1))/6_final.gds

$(call results,$(1))/4_cts.odb: $(call results,$(1))/3_place.odb $(addprefix $(FLOW_DIR)/common/,$(CTS_SCRIPTS)) $(ROUTER_TCL)
	rm -f $$(dir $$@)/4_* $$(dir $$@)/5_* $$(dir $$@)/6_*
	$(call orfs,$(1)) cts

$(call results,$(1))/5_1_grt.odb: $(call results,$(1))/4_cts.odb $(addprefix $(FLOW_DIR)/common/,$(GRT_SCRIPTS)) $(ROUTER_TCL)
	rm -f $$(dir $$@)/5_* $$(dir $$@)/6_*
	$(call orfs,$(1)) grt

$(call results,$(1))/5_route.odb: $(call results,$(1))/5_1_grt.odb $(addprefix $(FLOW_DIR)/common/,$(ROUTE_SCRIPTS)) $(ROUTER_TCL) \
  $(PROJECT_ROOT)/scripts/route_violations.py
	rm -f $$(dir $$@)/5_2_* $$(dir $$@)/5_3_* $$(dir $$@)/5_4_* $$(dir $$@)/5_route.* $$(dir $$@)/6_*
	rm -f $(call reports,$(1))/5_route_drc.rpt $(call reports,$(1))/5_4_hold_eco_*_drc.rpt
	$(call orfs,$(1)) route
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/hold_eco.tcl RUN_LOG_NAME_STEM=5_4_hold_eco_func \
	  HOLD_ECO_MODE=func HOLD_ECO_INPUT=5_3_fillcell.odb HOLD_ECO_OUTPUT=5_4_hold_eco_func.odb
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/hold_eco.tcl RUN_LOG_NAME_STEM=5_4_hold_eco_shift \
	  HOLD_ECO_MODE=shift HOLD_ECO_INPUT=5_4_hold_eco_func.odb HOLD_ECO_OUTPUT=5_4_hold_eco.odb
	python3 $(PROJECT_ROOT)/scripts/route_violations.py $(addprefix $(call reports,$(1))/,$(ROUTE_DRC_REPORTS))
	cp $$(dir $$@)/5_4_hold_eco.odb $$@

$(call results,$(1))/6_final.def $(call results,$(1))/6_final.gds &: $(call results,$(1))/5_route.odb
	$(call orfs,$(1)) finish
endef

$(foreach level,$(LEVELS),$(eval $(call BACK_END_RULES,$(level))))

# The top's GDS takes in the partitions' own
$(call results,afc_top)/6_final.def: $(foreach p,$(PARTITIONS),$(call results,$(p))/6_final.gds)

# Abstracts of the routed partitions: one session for each corner, from the
# constraints as written and with WRITE_VIEWS set, which leaves out the input
# driving cells
define ABSTRACT_RULES
.PHONY: $(1)-abstract
$(1)-abstract: $(call results,$(1))/$(1).lef $(call results,$(1))/$(1)_fast.lib $(call results,$(1))/$(1)_typical.lib

$(call results,$(1))/$(1).lef $(call results,$(1))/$(1)_slow.lib: $(call results,$(1))/6_final.def $(FLOW_DIR)/common/write_abstract.tcl
	WRITE_VIEWS=1 $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_SOURCE=6_final CORNERS=slow

$(call results,$(1))/$(1)_fast.lib: $(call results,$(1))/$(1)_slow.lib
	WRITE_VIEWS=1 $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_fast ABSTRACT_SOURCE=6_final CORNERS=fast

# Sign-off's typical corner reads this one
$(call results,$(1))/$(1)_typical.lib: $(call results,$(1))/$(1)_slow.lib
	WRITE_VIEWS=1 $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_typical ABSTRACT_SOURCE=6_final CORNERS=typical
endef

$(foreach level,$(PARTITIONS),$(eval $(call ABSTRACT_RULES,$(level))))

# The top is placed against both partitions' abstracts
$(call results,afc_top)/1_2_yosys.v: $(foreach p,$(PARTITIONS),$(call results,$(p))/$(p).lef $(call results,$(p))/$(p)_fast.lib $(call results,$(p))/$(p)_typical.lib)

# CI: the slice from synthesis through placement, the DEF for the early
# sign-off run (taps and constraints) and the netlist for the equivalence
# check. The first global placement would save half a minute, but some of its
# cells are off the rows, and the tap check passes over those.
.PHONY: flow-ci
flow-ci: afc_slice-def afc_slice-netlist
