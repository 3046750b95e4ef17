# Lishui-AFC build
#
#   make ci                  landing checks (what CI runs)
#   make sim TEST=workload   one testbench run on the RTL
#   make synth               every level's netlist
#   make place               every level placed, with pictures
#   make signoff             every level through the sign-off command (outside CI)

.DEFAULT_GOAL := help
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_ROOT)/flow/flow.mk
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
SIGNOFF_OUT = $(PROJECT_ROOT)/build/signoff
LEVELS = afc_slice afc_loop afc_top
CI_CHECKS ?= lock,design,bench,mutants
SIGNOFF_CORES ?= 8

.PHONY: help ci model-test bench early place images check-floorplan signoff
help:
	@sed -n '3,9p' $(PROJECT_ROOT)/Makefile

# Reference model
model-test:
	cd $(PROJECT_ROOT) && python3 model/test_model.py

# Sign-off checks on the sources, one output folder each
bench: $(addprefix bench-,$(LEVELS))
bench-%:
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci-$*

# Constraints and taps before routing
early: early-afc_slice early-afc_loop early-afc_top
early-afc_slice: $(call results,afc_slice)/3_place.def
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/afc_slice.toml --early $< --out $(SIGNOFF_OUT)/early-afc_slice
early-afc_loop: $(SYNTH_DIR)/afc_loop/afc_loop.v
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/afc_loop.toml --early $< --out $(SIGNOFF_OUT)/early-afc_loop
early-afc_top: $(SYNTH_DIR)/afc_top/afc_top.v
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
ci: model-test bench flow-ci early check-floorplan equiv-placed-afc_slice

# Every level through the sign-off command
signoff:
	$(foreach level,$(LEVELS),cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/$(level).toml;)
