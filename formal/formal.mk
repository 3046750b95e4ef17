# Checks of the slice's roll queue on the RTL
#
#   make check-roll-queue            no roll finds the queue full, in any traffic at the loop's
#                                    rates over the first 40 cycles from reset
#   make check-roll-queue-selftest   the same at rates the loop never gives must fail
#   make stress-roll-queue           random traffic at the loop's rates, with the most rolls waiting
#   make prove-roll-queue            the same for every cycle, by PDR (did not finish in an hour)

FORMAL_DIR = $(PROJECT_ROOT)/formal
FORMAL_OUT = $(PROJECT_ROOT)/build/formal
FORMAL_EXE ?= sby
FORMAL_TIMEOUT ?= 3600
STRESS_SEEDS ?= 1 2
STRESS_CYCLES ?= 4000000

.PHONY: check-roll-queue check-roll-queue-selftest stress-roll-queue prove-roll-queue

# A task's verdict is its log's last line; a time-out or an error is no pass.
formal_task = mkdir -p $(FORMAL_OUT) && cd $(FORMAL_DIR) && timeout $(2) $(FORMAL_EXE) -f -d $(FORMAL_OUT)/roll_queue_$(1) \
  roll_queue.sby $(1) > $(FORMAL_OUT)/roll_queue_$(1).log 2>&1; tail -n 1 $(FORMAL_OUT)/roll_queue_$(1).log; \
  grep -q 'DONE ($(3)' $(FORMAL_OUT)/roll_queue_$(1).log

check-roll-queue:
	$(call formal_task,bounded,900,PASS)

check-roll-queue-selftest:
	$(call formal_task,loose,600,FAIL) || { echo "check-roll-queue-selftest: the loose rates were not refused"; exit 1; }

prove-roll-queue:
	$(call formal_task,prove,$(FORMAL_TIMEOUT),PASS)

stress-roll-queue:
	mkdir -p $(FORMAL_OUT)/stress
	cd $(FORMAL_OUT)/stress && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -O2 \
	  -DSTRESS --top-module roll_queue_stress $(FORMAL_DIR)/roll_queue_stress.sv $(FORMAL_DIR)/roll_queue_env.sv \
	  $(PROJECT_ROOT)/rtl/afc_slice_roll.sv -o stress > build.log 2>&1
	$(foreach seed,$(STRESS_SEEDS),$(FORMAL_OUT)/stress/obj_dir/stress +seed=$(seed) +cycles=$(STRESS_CYCLES) | grep seed &&) true
