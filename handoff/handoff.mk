# Hand-off views of the block
#
#   make handoff                  views of stepping A in build/handoff/a
#   make handoff STEPPING=b       the same for stepping B
#   make handoff-check            each view set loaded and timed in a fresh session
#   make handoff-check-selftest   the check on broken views, which it must refuse
#
# The block is the top, with its partitions' views beside it. Views come from
# each level's final layout and from its sign-off run's extraction.

HANDOFF_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(HANDOFF_DIR)/..)
ifeq ($(origin PNR_EXE),undefined)
include $(PROJECT_ROOT)/tools/tools.mk
.DEFAULT_GOAL := handoff
endif

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
SIGNOFF_BUILD ?= $(PROJECT_ROOT)/build/signoff
STA_EXE ?= sta
VIEW_EXE ?= openroad
PYTHON_EXE ?= python3
HANDOFF_THREADS ?= 3

# Steppings
# B changes the loop alone, so the slice's views are A's in both.
STEPPING ?= a
handoff_variant_a = base
handoff_variant_b = b
handoff_signoff_suffix_a =
handoff_signoff_suffix_b = _b
ifeq ($(handoff_variant_$(STEPPING)),)
$(error STEPPING must be a or b, not '$(STEPPING)')
endif

HANDOFF_OUT ?= $(PROJECT_ROOT)/build/handoff/$(STEPPING)
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_CHECK = $(HANDOFF_OUT)/check

HANDOFF_BLOCK = afc_top
HANDOFF_PARTITIONS = afc_slice afc_loop
HANDOFF_LEVELS = $(HANDOFF_BLOCK) $(HANDOFF_PARTITIONS)
HANDOFF_VARIANT_afc_top ?= $(handoff_variant_$(STEPPING))
HANDOFF_VARIANT_afc_loop ?= $(handoff_variant_$(STEPPING))
HANDOFF_VARIANT_afc_slice ?= base
HANDOFF_SIGNOFF_afc_top ?= $(SIGNOFF_BUILD)/afc_top$(handoff_signoff_suffix_$(STEPPING))
HANDOFF_SIGNOFF_afc_loop ?= $(SIGNOFF_BUILD)/afc_loop$(handoff_signoff_suffix_$(STEPPING))
HANDOFF_SIGNOFF_afc_slice ?= $(SIGNOFF_BUILD)/afc_slice
handoff_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(HANDOFF_VARIANT_$(1))

# Parasitics: each level's sign-off extraction, or with HANDOFF_SPEF=flow the
# one that the layout flow made for its final report. Either is one extraction
# with the kit's rules, read at every corner.
HANDOFF_SPEF ?= signoff
handoff_spef_signoff = $(HANDOFF_SIGNOFF_$(1))/parasitics/$(handoff_code_$(2)).spef
handoff_spef_flow = $(call handoff_results,$(1))/6_final.spef
handoff_spef = $(call handoff_spef_$(HANDOFF_SPEF),$(1),$(2))
ifeq ($(filter signoff flow,$(HANDOFF_SPEF)),)
$(error HANDOFF_SPEF must be signoff or flow, not '$(HANDOFF_SPEF)')
endif

HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
handoff_code_slow = SS
handoff_code_typical = TT
handoff_code_fast = FF
handoff_mode_func = functional mode
handoff_mode_shift = scan shift mode

# Standard cells of a corner, as the layout flow reads them
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
handoff_cell_libs = $(foreach vt,LVT SLVT,$(addprefix $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
handoff_partition_libs = $(foreach level,$(HANDOFF_PARTITIONS),$(call handoff_results,$(level))/$(level)_$(1).lib)

HANDOFF_VIEWS = gds/$(HANDOFF_BLOCK).gds \
  $(foreach level,$(HANDOFF_LEVELS),lef/$(level).lef verilog/$(level).v \
    $(foreach corner,$(HANDOFF_CORNERS),lib/$(level)_$(corner).lib spef/$(level)_$(corner).spef)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sdc/$(HANDOFF_BLOCK)_$(mode)_$(corner).sdc))

# The views are taken from the final layouts and sign-off runs as they stand,
# and a missing one stops the build: make signoff is what rebuilds them. So the
# rules below run in a make of this file alone, which has no rule that could
# start the layout flow.
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(HANDOFF_DIR)/handoff.mk STEPPING=$(STEPPING)
HANDOFF_INPUTS = $(call handoff_results,$(HANDOFF_BLOCK))/6_final.gds $(call handoff_results,$(HANDOFF_BLOCK))/6_final.odb \
  $(foreach level,$(HANDOFF_LEVELS),$(call handoff_results,$(level))/6_final.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(level),$(corner)))) \
  $(foreach level,$(HANDOFF_PARTITIONS),$(call handoff_results,$(level))/$(level).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_results,$(level))/$(level)_$(corner).lib))

.PHONY: handoff handoff-views handoff-inputs handoff-check handoff-check-runs handoff-check-gds \
  handoff-check-selftest handoff-check-refusals
handoff:
	@$(HANDOFF_MAKE) handoff-views

handoff-views: handoff-inputs $(HANDOFF_OUT)/MANIFEST

handoff-inputs:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "missing input $$file"; missing=1; }; \
	done; \
	exit $$missing

handoff_commit = $(shell git -C $(PROJECT_ROOT) rev-parse --short HEAD)$(if \
  $(shell git -C $(PROJECT_ROOT) status --porcelain --untracked-files=no), with local changes)
handoff_spef_source = $(if $(filter flow,$(HANDOFF_SPEF)),the layout flow's final report,the sign-off runs)

$(HANDOFF_OUT)/MANIFEST: $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_VIEWS))
	cd $(HANDOFF_OUT) && { \
	  echo "# Lishui-AFC stepping $(STEPPING), from commit $(handoff_commit)"; \
	  echo "# Parasitics from $(handoff_spef_source)"; \
	  sha256sum $(HANDOFF_VIEWS); \
	} > $@.new && mv $@.new $@
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views of stepping $(STEPPING) in $(HANDOFF_OUT)"

# Views taken as they are: the merged GDS, netlists, extraction and the
# partitions' abstracts
$(HANDOFF_OUT)/gds/$(HANDOFF_BLOCK).gds: $(call handoff_results,$(HANDOFF_BLOCK))/6_final.gds
	mkdir -p $(@D)
	cp $< $@

define HANDOFF_COPY_RULES
$(HANDOFF_OUT)/verilog/$(1).v: $(call handoff_results,$(1))/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_OUT)/spef/$(1)_$(corner).spef: $(call handoff_spef,$(1),$(corner))
	mkdir -p $$(@D)
	cp $$< $$@
)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call HANDOFF_COPY_RULES,$(level))))

define HANDOFF_PARTITION_RULES
$(HANDOFF_OUT)/lef/$(1).lef: $(call handoff_results,$(1))/$(1).lef
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_OUT)/lib/$(1)_$(corner).lib: $(call handoff_results,$(1))/$(1)_$(corner).lib
	mkdir -p $$(@D)
	cp $$< $$@
)
endef
$(foreach level,$(HANDOFF_PARTITIONS),$(eval $(call HANDOFF_PARTITION_RULES,$(level))))

# The block's timing view and clock insertion, one router session a corner,
# since with several corners loaded every view takes the slow clock to output.
# The slow session also writes the LEF abstract.
define HANDOFF_CORNER_RULES
$(HANDOFF_OUT)/lib/$(HANDOFF_BLOCK)_$(1).lib $(HANDOFF_WORK)/$(1)/insertion_$(1).txt &: \
  $(call handoff_results,$(HANDOFF_BLOCK))/6_final.odb \
  $(call handoff_spef,$(HANDOFF_BLOCK),$(1)) \
  $(call handoff_partition_libs,$(1)) $(PROJECT_ROOT)/constraints/$(HANDOFF_BLOCK)_func.sdc $(HANDOFF_DIR)/write_views.tcl
	rm -rf $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF_WORK)/$(1) $(HANDOFF_OUT)/lib
	HANDOFF_CORNER=$(1) \
	HANDOFF_LIBS='$(call handoff_cell_libs,$(handoff_code_$(1))) $(call handoff_partition_libs,$(1))' \
	HANDOFF_DB=$(call handoff_results,$(HANDOFF_BLOCK))/6_final.odb \
	HANDOFF_SPEF=$(call handoff_spef,$(HANDOFF_BLOCK),$(1)) \
	HANDOFF_SDC=$(PROJECT_ROOT)/constraints/$(HANDOFF_BLOCK)_func.sdc \
	HANDOFF_OUT=$(HANDOFF_WORK)/$(1) \
	  $(PNR_EXE) -exit -no_splash -threads $(HANDOFF_THREADS) $(HANDOFF_DIR)/write_views.tcl \
	  > $(HANDOFF_WORK)/views_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/views_$(1).log; exit 1; }
	grep -h 'insertion' $(HANDOFF_WORK)/views_$(1).log
	cp $(HANDOFF_WORK)/$(1)/$(HANDOFF_BLOCK)_$(1).lib $(HANDOFF_OUT)/lib/$(HANDOFF_BLOCK)_$(1).lib

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_OUT)/sdc/$(HANDOFF_BLOCK)_$(mode)_$(1).sdc: $(PROJECT_ROOT)/constraints/$(HANDOFF_BLOCK)_$(mode).sdc \
  $(HANDOFF_WORK)/$(1)/insertion_$(1).txt $(HANDOFF_DIR)/plain_sdc.tcl
	mkdir -p $$(@D)
	STEPPING=$(STEPPING) tclsh $(HANDOFF_DIR)/plain_sdc.tcl $$< $(HANDOFF_WORK)/$(1)/insertion_$(1).txt \
	  '$(HANDOFF_BLOCK), $(handoff_mode_$(mode)), $(1) corner' $$@
)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_CORNER_RULES,$(corner))))

$(HANDOFF_OUT)/lef/$(HANDOFF_BLOCK).lef: $(HANDOFF_OUT)/lib/$(HANDOFF_BLOCK)_slow.lib
	mkdir -p $(@D)
	cp $(HANDOFF_WORK)/slow/$(HANDOFF_BLOCK).lef $@

# Checks of the built views
# Each mode and corner is timed twice: the netlist with its extraction and the
# partitions' Liberty in sta, then the block's LEF and Liberty alone under a
# wrapper in openroad. The netlist run comes first, because it lists the
# outputs tied to a constant, which the Liberty view cannot tell apart.
HANDOFF_TECH_LEF = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef
handoff_report = cat $(1).txt 2>/dev/null || tail -5 $(1).log

$(HANDOFF_CHECK)/$(HANDOFF_BLOCK)_wrapper.v: $(HANDOFF_OUT)/verilog/$(HANDOFF_BLOCK).v $(HANDOFF_DIR)/block_wrapper.py
	mkdir -p $(@D)
	python3 $(HANDOFF_DIR)/block_wrapper.py $< $(HANDOFF_BLOCK) $@

handoff-check-gds:
	mkdir -p $(HANDOFF_CHECK)
	$(PYTHON_EXE) $(HANDOFF_DIR)/check_gds.py $(HANDOFF_OUT)/gds/$(HANDOFF_BLOCK).gds \
	  $(HANDOFF_OUT)/lef/$(HANDOFF_BLOCK).lef $(HANDOFF_OUT)/lef/afc_slice.lef=4 $(HANDOFF_OUT)/lef/afc_loop.lef=1 \
	  $(HANDOFF_CHECK)/gds.txt

# $(1) view, $(2) mode, $(3) corner, $(4) SDC, $(5) output stem
handoff_check_env = CHECK_VIEW=$(1) CHECK_LABEL='$(STEPPING) $(1) $(2) $(3)' \
  CHECK_SDC=$(4) CHECK_UNTIMED=$(HANDOFF_CHECK)/untimed_$(2)_$(3).txt CHECK_REPORT=$(5).txt \
  $(if $(filter netlist,$(1)),\
    CHECK_LIBS='$(call handoff_cell_libs,$(handoff_code_$(3))) $(foreach level,$(HANDOFF_PARTITIONS),$(HANDOFF_OUT)/lib/$(level)_$(3).lib)' \
    CHECK_VERILOG=$(HANDOFF_OUT)/verilog/$(HANDOFF_BLOCK).v CHECK_TOP=$(HANDOFF_BLOCK) \
    CHECK_SPEF=$(HANDOFF_OUT)/spef/$(HANDOFF_BLOCK)_$(3).spef,\
    CHECK_LIBS='$(HANDOFF_OUT)/lib/$(HANDOFF_BLOCK)_$(3).lib $(filter %INVBUF_LVT_$(handoff_code_$(3))_nldm_220122.lib.gz,$(call handoff_cell_libs,$(handoff_code_$(3))))' \
    CHECK_LEFS='$(HANDOFF_TECH_LEF) $(HANDOFF_OUT)/lef/$(HANDOFF_BLOCK).lef' \
    CHECK_VERILOG=$(HANDOFF_CHECK)/$(HANDOFF_BLOCK)_wrapper.v CHECK_TOP=$(HANDOFF_BLOCK)_wrapper)
handoff_check_exe = $(if $(filter netlist,$(1)),$(STA_EXE),$(VIEW_EXE)) -no_init -no_splash -threads 1 -exit

define HANDOFF_CHECK_RULES
.PHONY: handoff-check-$(1)-$(2)-$(3)
handoff-check-$(1)-$(2)-$(3): $(HANDOFF_CHECK)/$(HANDOFF_BLOCK)_wrapper.v
	mkdir -p $(HANDOFF_CHECK)
	$(call handoff_check_env,$(1),$(2),$(3),$(HANDOFF_OUT)/sdc/$(HANDOFF_BLOCK)_$(2)_$(3).sdc,$(HANDOFF_CHECK)/$(1)-$(2)-$(3)) \
	  $(call handoff_check_exe,$(1)) $(HANDOFF_DIR)/check_views.tcl > $(HANDOFF_CHECK)/$(1)-$(2)-$(3).log 2>&1; \
	  status=$$$$?; $(call handoff_report,$(HANDOFF_CHECK)/$(1)-$(2)-$(3)); exit $$$$status
endef
HANDOFF_CHECK_RUNS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  handoff-check-netlist-$(mode)-$(corner) handoff-check-block-$(mode)-$(corner)))
$(foreach view,netlist block,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call HANDOFF_CHECK_RULES,$(view),$(mode),$(corner))))))

# Every run, carrying on past a failure
handoff-check:
	@$(HANDOFF_MAKE) handoff-check-runs

handoff-check-runs: handoff-views
	@failed=""; \
	for run in handoff-check-gds $(HANDOFF_CHECK_RUNS); do \
	  echo "== $$run"; \
	  $(HANDOFF_MAKE) $$run || failed="$$failed $$run"; \
	done; \
	cat $(HANDOFF_CHECK)/gds.txt $(foreach run,$(HANDOFF_CHECK_RUNS),$(HANDOFF_CHECK)/$(run:handoff-check-%=%).txt) \
	  > $(HANDOFF_CHECK)/summary.txt 2>/dev/null; \
	if [ -n "$$failed" ]; then echo "handoff-check: stepping $(STEPPING) failed:$$failed"; exit 1; fi; \
	echo "handoff-check: stepping $(STEPPING), every view loads and meets timing"

# The check against views broken on purpose: an SDC that leaves the sample
# port unconstrained, one whose chip output hold budget cannot be met, and a
# Liberty view cut short. Each must be refused.
HANDOFF_SELFTEST = $(HANDOFF_OUT)/selftest
handoff-check-selftest:
	@$(HANDOFF_MAKE) handoff-check-refusals

handoff-check-refusals: handoff-views $(HANDOFF_CHECK)/$(HANDOFF_BLOCK)_wrapper.v
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)/lib
	grep -v 'smp_valid smp_data' $(HANDOFF_OUT)/sdc/$(HANDOFF_BLOCK)_func_slow.sdc > $(HANDOFF_SELFTEST)/unconstrained.sdc
	sed 's/^\(set_output_delay -clock core_clk -min\) [-0-9.]* \(\[get_ports {chip_valid\* chip_data\*}\]\)$$/\1 -1000.0 \2/' \
	  $(HANDOFF_OUT)/sdc/$(HANDOFF_BLOCK)_func_slow.sdc > $(HANDOFF_SELFTEST)/hold.sdc
	! cmp -s $(HANDOFF_OUT)/sdc/$(HANDOFF_BLOCK)_func_slow.sdc $(HANDOFF_SELFTEST)/hold.sdc
	head -c 200000 $(HANDOFF_OUT)/lib/$(HANDOFF_BLOCK)_slow.lib > $(HANDOFF_SELFTEST)/lib/$(HANDOFF_BLOCK)_slow.lib
	$(HANDOFF_MAKE) handoff-check-netlist-func-slow
	@refused=0; \
	$(call handoff_check_env,netlist,func,slow,$(HANDOFF_SELFTEST)/unconstrained.sdc,$(HANDOFF_SELFTEST)/unconstrained) \
	  CHECK_UNTIMED=$(HANDOFF_SELFTEST)/untimed.txt $(call handoff_check_exe,netlist) $(HANDOFF_DIR)/check_views.tcl > $(HANDOFF_SELFTEST)/unconstrained.log 2>&1 \
	  || { grep -q 'unconstrained endpoints' $(HANDOFF_SELFTEST)/unconstrained.txt && refused=$$((refused + 1)) \
	       && echo "refused: sample port without input delays"; }; \
	$(call handoff_check_env,netlist,func,slow,$(HANDOFF_SELFTEST)/hold.sdc,$(HANDOFF_SELFTEST)/hold) \
	  CHECK_UNTIMED=$(HANDOFF_SELFTEST)/untimed.txt $(call handoff_check_exe,netlist) $(HANDOFF_DIR)/check_views.tcl > $(HANDOFF_SELFTEST)/hold.log 2>&1 \
	  || { grep -q 'hold.*VIOLATED' $(HANDOFF_SELFTEST)/hold.txt && refused=$$((refused + 1)) \
	       && echo "refused: chip output hold budget that cannot be met"; }; \
	$(call handoff_check_env,block,func,slow,$(HANDOFF_OUT)/sdc/$(HANDOFF_BLOCK)_func_slow.sdc,$(HANDOFF_SELFTEST)/truncated) \
	  CHECK_LIBS='$(HANDOFF_SELFTEST)/lib/$(HANDOFF_BLOCK)_slow.lib $(filter %INVBUF_LVT_SS_nldm_220122.lib.gz,$(call handoff_cell_libs,SS))' \
	  $(call handoff_check_exe,block) $(HANDOFF_DIR)/check_views.tcl > $(HANDOFF_SELFTEST)/truncated.log 2>&1 \
	  || { grep -q 'do not load' $(HANDOFF_SELFTEST)/truncated.txt && refused=$$((refused + 1)) \
	       && echo "refused: Liberty view cut short"; }; \
	if [ $$refused -ne 3 ]; then echo "handoff-check-selftest: $$refused of 3 broken views refused"; exit 1; fi; \
	echo "handoff-check-selftest: 3 of 3 broken views refused"
