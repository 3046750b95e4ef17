# Proofs on the RTL
#
#   make prove-roll-queue            the slice's roll queue never overflows at the loop's rates
#   make prove-roll-queue-selftest   the same proof at rates the loop never gives must fail
#   make stress-roll-queue           random traffic at those rates, counting the most rolls waiting

FORMAL_DIR = $(PROJECT_ROOT)/formal
FORMAL_OUT = $(PROJECT_ROOT)/build/formal
FORMAL_EXE ?= sby
FORMAL_TIMEOUT ?= 3600
STRESS_SEEDS ?= 1 2 3 4

.PHONY: prove-roll-queue prove-roll-queue-selftest stress-roll-queue

# The proof's verdict is its last line; a time-out or an error is no proof.
prove-roll-queue:
	mkdir -p $(FORMAL_OUT)
	cd $(FORMAL_DIR) && timeout $(FORMAL_TIMEOUT) $(FORMAL_EXE) -f -d $(FORMAL_OUT)/roll_queue_prove roll_queue.sby prove \
	  > $(FORMAL_OUT)/roll_queue_prove.log 2>&1; status=$$?; tail -n 1 $(FORMAL_OUT)/roll_queue_prove.log; \
	  grep -q 'DONE (PASS' $(FORMAL_OUT)/roll_queue_prove.log || { echo "prove-roll-queue: no proof (exit $$status)"; exit 1; }

prove-roll-queue-selftest:
	mkdir -p $(FORMAL_OUT)
	cd $(FORMAL_DIR) && timeout 600 $(FORMAL_EXE) -f -d $(FORMAL_OUT)/roll_queue_loose roll_queue.sby loose \
	  > $(FORMAL_OUT)/roll_queue_loose.log 2>&1; tail -n 1 $(FORMAL_OUT)/roll_queue_loose.log; \
	  grep -q 'DONE (FAIL' $(FORMAL_OUT)/roll_queue_loose.log || { echo "prove-roll-queue-selftest: the loose rates were not refused"; exit 1; }

stress-roll-queue:
	mkdir -p $(FORMAL_OUT)/stress
	cd $(FORMAL_OUT)/stress && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -O2 \
	  -DSTRESS --top-module roll_queue_stress $(FORMAL_DIR)/roll_queue_stress.sv $(FORMAL_DIR)/roll_queue_env.sv \
	  $(PROJECT_ROOT)/rtl/afc_slice_roll.sv -o stress > build.log 2>&1
	$(foreach seed,$(STRESS_SEEDS),$(FORMAL_OUT)/stress/obj_dir/stress +seed=$(seed) &&) true
