# Synthesis, equivalence, simulation and the layout executable
#
#   make -f tools/tools.mk synth-afc_slice     netlist in build/synth/afc_slice
#   make -f tools/tools.mk equiv-afc_slice     netlist against the RTL
#   make -f tools/tools.mk sim TEST=workload   the testbench on the RTL

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(TOOLS_DIR)/..)

SYNTH_EXE ?= gatesyn
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy
PNR_EXE ?= $(shell command -v laypnr)
# The router's own commands and options, for the layout flow's hooks
export ROUTER_TCL := $(TOOLS_DIR)/router.tcl
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 4
export THREADS

BUILD_DIR ?= $(PROJECT_ROOT)/build
SYNTH_DIR ?= $(BUILD_DIR)/synth
EQUIV_DIR ?= $(BUILD_DIR)/equiv
SIM_DIR ?= $(BUILD_DIR)/sim

PARTITION_LEVELS = afc_slice afc_loop
SYNTH_LEVELS = $(PARTITION_LEVELS) afc_top

# Sources, in the order of each level's design file
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(PROJECT_ROOT)/$(1))
RTL_afc_top = $(call json_list,design.json,["files"])
RTL_afc_slice = $(call json_list,designs/afc_slice.json,["files"])
RTL_afc_loop = $(call json_list,designs/afc_loop.json,["files"])
BENCH_FILES = $(call json_list,design.json,["bench"]["files"])
BOXES_afc_top = $(PARTITION_LEVELS)

# Slow-corner libraries as synthesis reads them, macros last
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,LVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach ram,fakeram_256x64 fakeram_256x128 fakeram7_64x28,$(ASAP7_LIB_DIR)/$(ram).lib)

.PHONY: synth equiv $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix equiv-,$(SYNTH_LEVELS)) sim sim-all
synth: $(addprefix synth-,$(SYNTH_LEVELS))
equiv: $(addprefix equiv-,$(SYNTH_LEVELS))

.SECONDEXPANSION:

# Synthesis
# The functional constraints go beside the netlist for the layout flow.
$(addprefix synth-,$(SYNTH_LEVELS)): synth-%: $(SYNTH_DIR)/$$*/$$*.v

$(SYNTH_DIR)/%.v: $$(addprefix $(PROJECT_ROOT)/,$$(RTL_$$(notdir $$*))) $(PROJECT_ROOT)/constraints/$$(notdir $$*)_func.sdc $(TOOLS_DIR)/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(PROJECT_ROOT) && $(SYNTH_EXE) --run-record $(@D)/run.json $(TOOLS_DIR)/synth.tcl \
	  $(notdir $*) $(@D) constraints/$(notdir $*)_func.sdc "$(BOXES_$(notdir $*))" $(RTL_$(notdir $*)) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cp $(PROJECT_ROOT)/constraints/$(notdir $*)_func.sdc $(@D)/$(notdir $*).sdc
	grep -h 'FLOW-040\|Warning' $(@D)/synth.log || true

# Equivalence of a netlist with the RTL
# The checker refuses paths through a symbolic link and inputs in its working folder,
# so it runs in the real folder with its inputs one folder below. EQUIV_NETLIST can
# name a later netlist of the level; with EQUIV_SCAN=1 scan_en is held at 0 and the
# scan outputs are compared on neither side.
EQUIV_NETLIST ?= $(SYNTH_DIR)/$(1)/$(1).v
EQUIV_SCAN ?= 0
EQUIV_BUDGET ?= 3600
comma = ,
quoted = $(subst $() ,$(comma) ,$(foreach word,$(1),'$(word)'))
clocks_afc_top = core_clk ring_clk
drop_scan_out = import re, sys; text = open(sys.argv[1]).read(); head, body = text.split(';', 1); \
  head = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', head, count=1); \
  body = re.sub(r'\boutput\s*(\[[^]]*\])?\s*scan_out\s*;', r'wire \1 scan_out;', body); \
  open(sys.argv[2], 'w').write(head + ';' + body)

$(addprefix equiv-,$(SYNTH_LEVELS)): equiv-%: $(SYNTH_DIR)/$$*/$$*.v
	rm -rf $(EQUIV_DIR)/$*
	mkdir -p $(EQUIV_DIR)/$*/in
	cd $(PROJECT_ROOT) && $(SYNTH_EXE) ref --top $* $(addprefix --lib ,$(SLOW_LIBS)) \
	  $(addprefix --blackbox ,$(BOXES_$*)) $(if $(filter 1,$(EQUIV_SCAN)),--remove-port scan_out) \
	  --findings $(EQUIV_DIR)/$*/in/findings.txt -o $(EQUIV_DIR)/$*/in/reference.v $(RTL_$*) \
	  > $(EQUIV_DIR)/$*/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/$*/reference.log; exit 1; }
	$(if $(filter 1,$(EQUIV_SCAN)),python3 -c "$(drop_scan_out)",cp) $(call EQUIV_NETLIST,$*) $(EQUIV_DIR)/$*/in/netlist.v
	cp -r $(SYNTH_DIR)/$*/stages $(EQUIV_DIR)/$*/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $*"; \
	  echo "verilog_design2_top: $*"; \
	  echo "liberty_files: [$(call quoted,$(SLOW_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call quoted,$(or $(clocks_$*),core_clk))]"; \
	  $(if $(clocks_$*),echo "control_rule: off";) \
	  echo "reset: {core_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  $(if $(filter 1,$(EQUIV_SCAN)),echo "constants: {scan_en: 0}";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: report.json"; \
	} > $(EQUIV_DIR)/$*/job.yaml
	cd "$$(realpath $(EQUIV_DIR)/$*)" && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; grep -h 'Verdict' equiv.log; exit $$status

# Simulation of the testbench on the RTL
TEST ?= workload
SEED ?= 1
SIM_MODELS = $(patsubst $(PROJECT_ROOT)/%,%,$(wildcard $(PROJECT_ROOT)/tb/models/*.sv))
TESTS = workload tracking pilots restart rollover fewpaths core_reset ring_reset both_resets overrun registers roll_order roll_queue

sim:
	mkdir -p $(SIM_DIR)
	cd $(PROJECT_ROOT) && $(SIM_EXE) sim $(RTL_afc_top) $(SIM_MODELS) $(BENCH_FILES) --top afc_tb --seed $(SEED) \
	  --threads $(THREADS) +test=$(TEST) > $(SIM_DIR)/$(TEST).log 2>&1; \
	  status=$$?; tail -3 $(SIM_DIR)/$(TEST).log; exit $$status

sim-all:
	$(foreach test,$(TESTS),$(MAKE) --no-print-directory -f $(TOOLS_DIR)/tools.mk sim TEST=$(test) &&) true

# Gate-level runs of a level's final netlist
#
#   make -f tools/tools.mk scan-shift-afc_slice   a pattern through every scan chain
#   make -f tools/tools.mk reset-x-afc_loop       no unknown control output after reset
#
# NETLIST names another netlist of the level, and NETLIST_afc_slice and NETLIST_afc_loop
# the partitions' netlists that the top's runs read. Cells come from the kit's models,
# the SRAMs and the clock gate from the testbench models. The runs are four-state and
# without delays.
GATE_SIM_DIR ?= $(BUILD_DIR)/gatesim
GATE_LEVELS = $(SYNTH_LEVELS)
GATE_MODELS = $(wildcard $(PROJECT_ROOT)/tb/models/*.sv)
GATE_SIM_CMD = $(SIM_EXE) sim -nospecify --timescale 1ns/1ps -f {files} --top {top} --seed $(SEED) \
  --threads $(THREADS)
final_netlist = $(BUILD_DIR)/flow/$(1)/results/asap7/$(1)/base/6_final.v
gate_netlist = $(abspath $(or $(NETLIST),$(call final_netlist,$(1))))
gate_partitions_afc_top = $(foreach p,$(PARTITION_LEVELS),$(p)=$(abspath $(or $(NETLIST_$(p)),$(call final_netlist,$(p)))))
gate_inputs = $(call gate_netlist,$(1)) $(foreach p,$(gate_partitions_$(1)),$(lastword $(subst =, ,$(p))))
gate_args = $(call gate_netlist,$(1)) $(addprefix --partition ,$(gate_partitions_$(1))) \
  --models $(GATE_MODELS) --simulator '$(GATE_SIM_CMD)'
need_files = for file in $(1); do test -f $$file || { echo "$$file is missing"; exit 1; }; done

.PHONY: check-scan-shift check-reset-x $(addprefix scan-shift-,$(GATE_LEVELS)) $(addprefix reset-x-,$(GATE_LEVELS))
check-scan-shift: $(addprefix scan-shift-,$(GATE_LEVELS))
check-reset-x: $(addprefix reset-x-,$(GATE_LEVELS))

$(addprefix scan-shift-,$(GATE_LEVELS)): scan-shift-%:
	@$(call need_files,$(call gate_inputs,$*))
	cd $(PROJECT_ROOT) && python3 scripts/scan_shift.py $* $(call gate_args,$*) --out $(GATE_SIM_DIR)/scan-$*

$(addprefix reset-x-,$(GATE_LEVELS)): reset-x-%:
	@$(call need_files,$(call gate_inputs,$*))
	cd $(PROJECT_ROOT) && python3 scripts/reset_x.py $* $(call gate_args,$*) --out $(GATE_SIM_DIR)/reset-$*

# Stepping B: synthesis of its loop and equivalence of its final netlist
include $(TOOLS_DIR)/eco_equiv.mk
