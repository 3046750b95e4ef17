# Stepping B: synthesis of B's loop and equivalence of its final netlist
#
#   make synth-b-afc_loop   B's loop RTL to a netlist in build/synth/b/afc_loop
#   make equiv-b-afc_loop   B's final, scan-stitched loop netlist against B's RTL
#
# B's RTL is A's with the patch applied, in build/b/rtl (make b-sources).
# EQUIV_B_NETLIST names another netlist to compare with B's RTL.

ifeq ($(origin SYNTH_EXE),undefined)
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/tools.mk
endif

B_RTL_DIR ?= $(BUILD_DIR)/b/rtl
SYNTH_B_DIR ?= $(SYNTH_DIR)/b
EQUIV_B_DIR ?= $(EQUIV_DIR)/b/afc_loop
EQUIV_B_NETLIST ?= $(BUILD_DIR)/flow/afc_loop/results/asap7/afc_loop/b/6_final.v
RTL_B_afc_loop = $(patsubst rtl/%,$(B_RTL_DIR)/%,$(RTL_afc_loop))

.PHONY: synth-b-afc_loop equiv-b-afc_loop
synth-b-afc_loop: $(SYNTH_B_DIR)/afc_loop/afc_loop.v

$(SYNTH_B_DIR)/afc_loop/afc_loop.v: $(RTL_B_afc_loop) $(PROJECT_ROOT)/constraints/afc_loop_func.sdc $(TOOLS_DIR)/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(PROJECT_ROOT) && $(SYNTH_EXE) --run-record $(@D)/run.json $(TOOLS_DIR)/synth.tcl \
	  afc_loop $(@D) constraints/afc_loop_func.sdc "" $(RTL_B_afc_loop) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cp $(PROJECT_ROOT)/constraints/afc_loop_func.sdc $(@D)/afc_loop.sdc
	grep -h 'FLOW-040\|Warning' $(@D)/synth.log || true

# The final netlist comes from A's synthesis, changed by the ECO, so the stages of
# both syntheses go in as hints. A's are not a prerequisite, because remaking them
# would also remake A's layout. Exit 2 (no answer) fails like a difference.
equiv-b-afc_loop: $(SYNTH_B_DIR)/afc_loop/afc_loop.v
	@for file in $(EQUIV_B_NETLIST) $(SYNTH_DIR)/afc_loop/stages; do \
	  test -e $$file || { echo "$$file is missing"; exit 1; }; done
	rm -rf $(EQUIV_B_DIR)
	mkdir -p $(EQUIV_B_DIR)/in
	cd $(PROJECT_ROOT) && $(SYNTH_EXE) ref --top afc_loop $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_B_DIR)/in/findings.txt -o $(EQUIV_B_DIR)/in/reference.v $(RTL_B_afc_loop) \
	  > $(EQUIV_B_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_B_DIR)/reference.log; exit 1; }
	python3 -c "$(drop_scan_out)" $(EQUIV_B_NETLIST) $(EQUIV_B_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/afc_loop/stages $(EQUIV_B_DIR)/in/stages_a
	cp -r $(SYNTH_B_DIR)/afc_loop/stages $(EQUIV_B_DIR)/in/stages_b
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: afc_loop"; \
	  echo "verilog_design2_top: afc_loop"; \
	  echo "liberty_files: [$(call quoted,$(SLOW_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk']"; \
	  echo "reset: {core_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages_a', 'in/stages_b']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: report.json"; \
	} > $(EQUIV_B_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_B_DIR))" && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; grep -h 'Verdict' equiv.log; exit $$status
