# Lishui-AFC build
#
#   make ci                  landing checks (what CI runs)
#   make sim TEST=workload   one testbench run on the RTL
#   make synth               every level's netlist
#   make place               every level placed, with pictures
#   make handoff             hand-off views of the block (STEPPING=b for the B stepping)
#   make signoff             every level rebuilt to GDS, through the sign-off command
#                            and the project's own checks (outside CI)

.DEFAULT_GOAL := help
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_ROOT)/flow/flow.mk
include $(PROJECT_ROOT)/scripts/checks.mk
include $(PROJECT_ROOT)/handoff/handoff.mk
include $(PROJECT_ROOT)/eco/sources.mk
include $(PROJECT_ROOT)/eco/layout.mk
include $(PROJECT_ROOT)/eco/checks.mk
include $(PROJECT_ROOT)/formal/formal.mk
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
SIGNOFF_OUT = $(PROJECT_ROOT)/build/signoff
LEVELS = afc_slice afc_loop afc_top
CI_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_CORES ?= 8

.PHONY: help ci model-test bench early place images check-floorplan signoff
help:
	@sed -n '3,10p' $(PROJECT_ROOT)/Makefile

# Reference model
model-test:
	cd $(PROJECT_ROOT) && python3 model/test_model.py

# SRAM views for sign-off, without the kit's placeholder power
SRAMS = fakeram_256x64 fakeram_256x128 fakeram7_64x28
SRAM_VIEWS = $(addprefix $(PROJECT_ROOT)/build/views/,$(addsuffix .lib,$(SRAMS)))
.PHONY: sram-views
sram-views: $(SRAM_VIEWS)
$(SRAM_VIEWS) &: $(PROJECT_ROOT)/scripts/sram_power_views.py
	python3 $< $(FLOW_HOME)/platforms/asap7/lib/NLDM $(PROJECT_ROOT)/build/views $(SRAMS)

# Sign-off checks on the sources, one output folder each
bench: $(addprefix bench-,$(LEVELS))
bench-%: sram-views
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci-$*

# Constraints and taps before routing
early: early-afc_slice early-afc_loop early-afc_top
early-afc_slice: $(call results,afc_slice)/3_place.def sram-views
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/afc_slice.toml --early $< --out $(SIGNOFF_OUT)/early-afc_slice
early-afc_loop: $(SYNTH_DIR)/afc_loop/afc_loop.v sram-views
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/afc_loop.toml --early $< --out $(SIGNOFF_OUT)/early-afc_loop
early-afc_top: $(SYNTH_DIR)/afc_top/afc_top.v sram-views
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/afc_top.toml --early $< --out $(SIGNOFF_OUT)/early-afc_top

# Placement and pictures
place: $(addsuffix -place,$(LEVELS))
images: $(addsuffix -image,$(LEVELS))

check-floorplan: afc_slice-def
	cd $(PROJECT_ROOT) && python3 scripts/check_floorplan.py afc_slice $(call results,afc_slice)/3_place.def

# The placed, scan-stitched slice against its RTL
equiv-placed-afc_slice: afc_slice-netlist
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile equiv-afc_slice EQUIV_SCAN=1 \
	  EQUIV_NETLIST=$(call results,afc_slice)/3_place.v

# Landing checks
ci: model-test bench flow-ci early check-floorplan equiv-placed-afc_slice check-scripts-selftest \
  check-roll-queue check-roll-queue-selftest stress-roll-queue

# Every level through the sign-off command
# Partitions come first, side by side, since the top reads their layouts, their
# views and their own runs' power. Each run writes build/signoff/LEVEL, which
# the project's checks read afterwards. A failing run does not stop the others.
# The layouts are built one level at a time: the stock flow's make does not
# take parallel runs across levels.
# The B stepping follows from A's final layouts: its loop by the ECO script,
# its top as A's with B's loop merged in. Its runs go beside A's.
SIGNOFF_RUN_CORES ?= 5
SIGNOFF_RUN_CORES_afc_loop_b ?= 4
SIGNOFF_RUN_CORES_afc_top ?= 6
SIGNOFF_RUN_CORES_afc_top_b ?= 6
SIGNOFF_CONFIGS = $(LEVELS) afc_loop_b afc_top_b
.PHONY: signoff signoff-layouts signoff-runs power-sources $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
signoff:
	@failed=""; \
	for step in signoff-layouts power-sources signoff-runs signoff-scripts check-scan-shift check-reset-x \
	  gds-xor equiv-b-afc_loop flat-timing-b; do \
	  echo "== $$step"; \
	  jobs=1; [ $$step = signoff-runs ] && jobs="3 -k"; \
	  $(MAKE) --no-print-directory -j$$jobs -f $(PROJECT_ROOT)/Makefile $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-layouts: $(addsuffix -final,$(LEVELS)) partitions $(addsuffix -final-image,$(LEVELS)) \
  afc_loop-b afc_loop-b-abstract afc_top-b b-sources synth-b-afc_loop

signoff-runs: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
signoff-run-afc_top: signoff-run-afc_slice signoff-run-afc_loop
signoff-run-afc_top_b: signoff-run-afc_slice signoff-run-afc_loop_b
signoff-run-afc_loop_b signoff-run-afc_top_b: b-sources
signoff-run-afc_loop_b: synth-b-afc_loop
$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%: sram-views
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/$*.toml -j $(or $(SIGNOFF_RUN_CORES_$*),$(SIGNOFF_RUN_CORES)) $(SIGNOFF_ARGS)

# The committed feed points must match the routed layouts they come from
power-sources:
	mkdir -p $(PROJECT_ROOT)/build/power_sources
	python3 $(PROJECT_ROOT)/scripts/power_sources.py $(foreach level,afc_top afc_slice afc_loop,$(call results,$(level))/6_final.def) \
	  $(PROJECT_ROOT)/build/power_sources
	$(foreach level,$(LEVELS),diff -q $(PROJECT_ROOT)/build/power_sources/$(level).sources.toml $(PROJECT_ROOT)/signoff/$(level).sources.toml &&) true
