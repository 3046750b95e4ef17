# Stepping B layouts, made from A's final ones

B_VARIANT = b
results_b = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(B_VARIANT)
reports_b = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/$(B_VARIANT)
logs_b = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/$(B_VARIANT)
orfs_b = $(call orfs,$(1)) FLOW_VARIANT=$(B_VARIANT)
LOOP_A = $(call results,afc_loop)
LOOP_B = $(call results_b,afc_loop)

.PHONY: afc_loop-b afc_loop-b-abstract afc_loop-b-timing afc_top-b

# Loop to GDS
# The change writes 6_1_fill.odb of its own variant, and the flow's last
# report and GDS merge run on it as on any routed layout.
afc_loop-b: $(LOOP_B)/6_final.def $(LOOP_B)/6_final.gds

$(LOOP_B)/6_1_fill.odb $(LOOP_B)/6_1_fill.sdc &: $(LOOP_A)/6_final.def $(LOOP_A)/6_final.gds \
  $(PROJECT_ROOT)/eco/b_loop.tcl
	rm -rf $(LOOP_B) $(call reports_b,afc_loop)
	$(call orfs_b,afc_loop) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/b_loop.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE_DIR=$(LOOP_A)

$(LOOP_B)/6_final.def $(LOOP_B)/6_final.gds &: $(LOOP_B)/6_1_fill.odb $(LOOP_B)/6_1_fill.sdc
	cp $(LOOP_B)/6_1_fill.sdc $(LOOP_B)/6_final.sdc
	$(call orfs_b,afc_loop) do-6_report do-gds

# Loop LEF and timing views, written as A's are
afc_loop-b-abstract: $(LOOP_B)/afc_loop.lef $(LOOP_B)/afc_loop_slow.lib $(LOOP_B)/afc_loop_fast.lib \
  $(LOOP_B)/afc_loop_typical.lib

$(LOOP_B)/afc_loop.lef $(LOOP_B)/afc_loop_slow.lib &: $(LOOP_B)/6_final.def $(FLOW_DIR)/common/write_abstract.tcl
	WRITE_VIEWS=1 $(call orfs_b,afc_loop) run RUN_SCRIPT=$(FLOW_DIR)/common/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_SOURCE=6_final CORNERS=slow

$(LOOP_B)/afc_loop_fast.lib $(LOOP_B)/afc_loop_typical.lib: $(LOOP_B)/afc_loop_%.lib: $(LOOP_B)/afc_loop_slow.lib
	WRITE_VIEWS=1 $(call orfs_b,afc_loop) run RUN_SCRIPT=$(FLOW_DIR)/common/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$* ABSTRACT_SOURCE=6_final CORNERS=$*

# Setup and hold at the two enables, on the flow's own extraction, one
# session a corner. The corners' Liberty lists come from the layout checks.
B_TIMING_OUT = $(call reports_b,afc_loop)/timing
B_TIMING_CORNERS = slow fast
afc_loop-b-timing: $(addprefix afc_loop-b-timing-,$(B_TIMING_CORNERS))

.PHONY: $(addprefix afc_loop-b-timing-,$(B_TIMING_CORNERS))
$(addprefix afc_loop-b-timing-,$(B_TIMING_CORNERS)): afc_loop-b-timing-%: $(LOOP_B)/6_final.def
	rm -rf $(B_TIMING_OUT)/$*
	mkdir -p $(B_TIMING_OUT)
	TIMING_LEVEL=afc_loop TIMING_MODE=func TIMING_CORNER=$* \
	TIMING_LIBS='$(call check_libs,$(corner_code_$*))' \
	TIMING_NETLISTS=$(LOOP_B)/6_final.v TIMING_SPEF=$(LOOP_B)/6_final.spef \
	TIMING_SDC=$(PROJECT_ROOT)/constraints/afc_loop_func.sdc TIMING_OUT=$(B_TIMING_OUT)/$* \
	  $(PNR_EXE) -exit -no_splash -threads 1 $(PROJECT_ROOT)/eco/b_timing.tcl > $(B_TIMING_OUT)/$*.log 2>&1; \
	  status=$$?; cat $(B_TIMING_OUT)/$*/report.txt 2>/dev/null || tail -5 $(B_TIMING_OUT)/$*.log; exit $$status

# Top GDS
# The top's own layout does not change. Its B variant is A's final top with
# the GDS merged again, taking B's loop in place of A's. The merge still reads
# A's loop LEF, since the platform adds its own LEFs to ADDITIONAL_LEFS and a
# command-line value would drop them, so B's LEF must match A's.
TOP_A = $(call results,afc_top)
TOP_B = $(call results_b,afc_top)

afc_top-b: $(TOP_B)/6_final.gds

$(TOP_B)/6_final.gds: $(TOP_A)/6_final.def $(call results,afc_slice)/6_final.gds $(LOOP_B)/6_final.gds \
  $(LOOP_A)/afc_loop.lef $(LOOP_B)/afc_loop.lef
	cmp $(LOOP_A)/afc_loop.lef $(LOOP_B)/afc_loop.lef
	rm -rf $(TOP_B)
	mkdir -p $(TOP_B) $(call logs_b,afc_top)
	cp -p $(addprefix $(TOP_A)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef) $(TOP_B)/
	$(call orfs_b,afc_top) do-gds \
	  ADDITIONAL_GDS='$(call results,afc_slice)/6_final.gds $(LOOP_B)/6_final.gds'
