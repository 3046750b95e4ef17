# Layout checks on the final layouts
#
#   make signoff-scripts          every check below, and which failed
#   make check-slvt               SLVT share of each level, and flat over the top
#   make check-utilization        cells, taps and macros over the core
#   make check-channels           the top's channels
#   make check-spares             spare clusters of each level
#   make check-hold-cells         hold cells of each level by chain end, and the block's sum
#   make check-clock-slew         clock-pin slew at every mode and corner
#   make flat-timing              setup and hold at every mode and corner, the top flat
#   make worst-paths              worst setup and hold path of each level, from the flat runs
#   make check-b-enables          setup slack at the loop's enables that the B stepping rewires
#   make check-scripts-selftest   each check on small layouts it must pass or refuse
#
# Inputs default to the flow's results and the sign-off runs' extraction, and each
# can be set on the command line (FINAL_DEF_afc_slice=..., SPEF_DIR_afc_top=...).
# The timing runs are independent, so make -j3 runs three at a time.

CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(CHECKS_DIR)/..)
ifeq ($(origin PNR_EXE),undefined)
include $(PROJECT_ROOT)/tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_FLOW ?= $(PROJECT_ROOT)/build/flow
CHECK_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff
CHECK_OUT ?= $(PROJECT_ROOT)/build/checks
CHECK_PARTITIONS = afc_slice afc_loop
CHECK_LEVELS = $(CHECK_PARTITIONS) afc_top
CHECK_MODES = func shift
CHECK_CORNERS = slow fast typical
CHECK_SRAMS = fakeram_256x64 fakeram7_64x28 fakeram_256x128

# Limits
SLVT_LIMIT ?= 28
UTILIZATION_LIMIT_afc_slice ?= 52
UTILIZATION_LIMIT_afc_loop ?= 54
UTILIZATION_MIN_afc_slice ?= 51.5
UTILIZATION_MIN_afc_loop ?= 53.5
CHANNEL_LIMIT ?= 10
SPARE_SHARE ?= 2
SPARE_REACH ?= 20
HOLD_CELL_LIMIT ?= 5000
HOLD_CELL_SCAN_LIMIT ?= 1000
SLICE_COUNT = 4

# Inputs of each level
final_results = $(CHECK_FLOW)/$(1)/results/asap7/$(1)/base
define CHECK_INPUTS
FINAL_DEF_$(1) ?= $(call final_results,$(1))/6_final.def
FINAL_NETLIST_$(1) ?= $(call final_results,$(1))/6_final.v
SPEF_DIR_$(1) ?= $(CHECK_SIGNOFF)/$(1)/parasitics
SPEF_$(1)_slow ?= $$(SPEF_DIR_$(1))/SS.spef
SPEF_$(1)_fast ?= $$(SPEF_DIR_$(1))/FF.spef
SPEF_$(1)_typical ?= $$(SPEF_DIR_$(1))/TT.spef
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call CHECK_INPUTS,$(level))))
$(foreach level,$(CHECK_PARTITIONS),$(eval ABSTRACT_LEF_$(level) ?= $(call final_results,$(level))/$(level).lef))

CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,$(CHECK_SRAMS),$(CHECK_PLATFORM)/lef/$(ram).lef)
lefs_afc_slice = $(CHECK_LEFS)
lefs_afc_loop = $(CHECK_LEFS)
lefs_afc_top = $(CHECK_LEFS) $(foreach level,$(CHECK_PARTITIONS),$(ABSTRACT_LEF_$(level)))

# Liberty of each corner, as the flow reads it; the SRAM views are typical only
# and the constraints derate them by corner
CHECK_VTS ?= LVT SLVT
corner_code_slow = SS
corner_code_fast = FF
corner_code_typical = TT
check_libs = $(foreach vt,$(CHECK_VTS),$(addprefix $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(foreach ram,$(CHECK_SRAMS),$(CHECK_PLATFORM)/lib/NLDM/$(ram).lib)

.PHONY: signoff-scripts check-scripts-selftest check-slvt check-utilization check-channels check-spares \
  check-clock-slew flat-timing check-hold-cells

# SLVT share; the top is counted alone and flat with its partitions
check-slvt: $(addprefix check-slvt-,$(CHECK_LEVELS))
$(addprefix check-slvt-,$(CHECK_PARTITIONS)): check-slvt-%:
	python3 $(CHECKS_DIR)/check_slvt.py $(FINAL_DEF_$*) --limit $(SLVT_LIMIT) --lef $(lefs_$*)
check-slvt-afc_top:
	python3 $(CHECKS_DIR)/check_slvt.py $(FINAL_DEF_afc_top) --limit $(SLVT_LIMIT) --lef $(lefs_afc_top) \
	  --partition $(foreach level,$(CHECK_PARTITIONS),$(FINAL_DEF_$(level)))

# Utilization; the top's figure is printed only
check-utilization: $(addprefix check-utilization-,$(CHECK_LEVELS))
$(addprefix check-utilization-,$(CHECK_LEVELS)): check-utilization-%:
	python3 $(CHECKS_DIR)/check_utilization.py $(FINAL_DEF_$*) --lef $(lefs_$*) \
	  $(if $(UTILIZATION_LIMIT_$*),--limit $(UTILIZATION_LIMIT_$*)) $(if $(UTILIZATION_MIN_$*),--min $(UTILIZATION_MIN_$*))

# Channels of the top
check-channels:
	python3 $(CHECKS_DIR)/check_channels.py $(FINAL_DEF_afc_top) --limit $(CHANNEL_LIMIT) --lef $(lefs_afc_top)

# Spares; the top's own cells are held to the top's own spares
check-spares: $(addprefix check-spares-,$(CHECK_LEVELS))
$(addprefix check-spares-,$(CHECK_LEVELS)): check-spares-%:
	python3 $(CHECKS_DIR)/check_spares.py $(FINAL_DEF_$*) --share $(SPARE_SHARE) --reach $(SPARE_REACH) \
	  --lef $(lefs_$*)

# Hold cells by where their chains end, each level, and the block's sum with the
# slices counted four times
check-hold-cells: $(addprefix check-hold-cells-,$(CHECK_LEVELS))
	python3 $(CHECKS_DIR)/hold_cells.py --limit $(HOLD_CELL_LIMIT) --scan-limit $(HOLD_CELL_SCAN_LIMIT) \
	  --block $(SLICE_COUNT):$(CHECK_OUT)/hold-cells/afc_slice.json 1:$(CHECK_OUT)/hold-cells/afc_loop.json \
	  1:$(CHECK_OUT)/hold-cells/afc_top.json
$(addprefix check-hold-cells-,$(CHECK_LEVELS)): check-hold-cells-%:
	mkdir -p $(CHECK_OUT)/hold-cells
	python3 $(CHECKS_DIR)/hold_cells.py $(FINAL_DEF_$*) --lef $(lefs_$*) --json $(CHECK_OUT)/hold-cells/$*.json

# Timing runs, one session for each level, mode and corner. A partition runs
# alone; the top reads every partition's netlist and extraction under each of
# its instances.
timing_netlists_afc_slice = $(FINAL_NETLIST_afc_slice)
timing_netlists_afc_loop = $(FINAL_NETLIST_afc_loop)
timing_netlists_afc_top = $(foreach level,$(CHECK_PARTITIONS),$(FINAL_NETLIST_$(level))) $(FINAL_NETLIST_afc_top)
timing_partitions_afc_top = $(foreach level,$(CHECK_PARTITIONS),$(level)=$(SPEF_$(level)_$(1)))

define TIMING_RUN
.PHONY: $(1)-$(2)-$(3)-$(4)
$(1)-$(2)-$(3)-$(4):
	rm -rf $(CHECK_OUT)/$(1)/$(2)-$(3)-$(4)
	mkdir -p $(CHECK_OUT)/$(1)
	TIMING_LEVEL=$(2) TIMING_MODE=$(3) TIMING_CORNER=$(4) \
	TIMING_LIBS='$(call check_libs,$(corner_code_$(4)))' \
	TIMING_NETLISTS='$(timing_netlists_$(2))' \
	TIMING_SPEF='$(SPEF_$(2)_$(4))' \
	TIMING_PARTITIONS='$(call timing_partitions_$(2),$(4))' \
	TIMING_SDC='$(PROJECT_ROOT)/constraints/$(2)_$(3).sdc' \
	TIMING_OUT='$(CHECK_OUT)/$(1)/$(2)-$(3)-$(4)' \
	  $(PNR_EXE) -exit -no_splash -threads 1 $(CHECKS_DIR)/$(5).tcl > $(CHECK_OUT)/$(1)/$(2)-$(3)-$(4).log 2>&1; \
	  status=$$$$?; cat $(CHECK_OUT)/$(1)/$(2)-$(3)-$(4)/report.txt 2>/dev/null \
	  || tail -5 $(CHECK_OUT)/$(1)/$(2)-$(3)-$(4).log; exit $$$$status
endef

timing_script_check-clock-slew = clock_slew
timing_script_flat-timing = flat_timing
TIMING_CHECKS = check-clock-slew flat-timing
$(foreach check,$(TIMING_CHECKS),$(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),\
  $(foreach corner,$(CHECK_CORNERS),$(eval $(call TIMING_RUN,$(check),$(level),$(mode),$(corner),$(timing_script_$(check))))))))

# Worst setup (slow) and hold (fast) path of each level from the flat runs,
# with logic levels and the split between cells and wires
.PHONY: worst-paths
worst-paths:
	python3 $(CHECKS_DIR)/worst_paths.py $(CHECK_OUT)/flat-timing

# Setup slack at the loop's two enables that the B stepping rewires, slow corner
$(eval $(call TIMING_RUN,check-b-enables,afc_loop,func,slow,enable_slack))
.PHONY: check-b-enables
check-b-enables: check-b-enables-afc_loop-func-slow

define TIMING_GROUP
.PHONY: $(1)-$(2)
$(1): $(1)-$(2)
$(1)-$(2): $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(1)-$(2)-$(mode)-$(corner)))
endef
$(foreach check,$(TIMING_CHECKS),$(foreach level,$(CHECK_LEVELS),$(eval $(call TIMING_GROUP,$(check),$(level)))))

# Every check, carrying on past a failure
SIGNOFF_SCRIPT_CHECKS = check-slvt check-utilization check-channels check-spares check-hold-cells \
  check-clock-slew flat-timing worst-paths check-b-enables
signoff-scripts:
	@failed=""; \
	for check in $(SIGNOFF_SCRIPT_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -k -f $(abspath $(firstword $(MAKEFILE_LIST))) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: failed:$$failed"; exit 1; fi; \
	echo "signoff-scripts: every check passed"

# Each check against small layouts of its own, which it must pass or refuse
check-scripts-selftest:
	python3 $(CHECKS_DIR)/selftest_checks.py --out $(CHECK_OUT)/selftest --lef $(CHECK_LEFS) \
	  --pnr '$(PNR_EXE)' --libs $(call check_libs,SS)
