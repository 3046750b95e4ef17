# GDS XOR of the B stepping against A
#
#   make gds-xor            B's loop and top against A's, reports in build/checks/gds-xor/LEVEL.txt
#   make gds-xor-selftest   A against itself and against copies of A with one fault each
#   make flat-timing-b      flat timing of B's loop and of the top with B's loop, reports in build/checks-b
#
# XOR_A_LEVEL and XOR_B_LEVEL name other GDS files to compare.

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

XOR_LEVELS = afc_loop afc_top
XOR_THREADS ?= 3
XOR_PYTHON ?= $(or $(PYTHON_EXE),python3)
XOR_OUT ?= $(PROJECT_ROOT)/build/checks/gds-xor
xor_gds = $(PROJECT_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(2)/6_final.gds
$(foreach level,$(XOR_LEVELS),$(eval XOR_A_$(level) ?= $(call xor_gds,$(level),base)))
$(foreach level,$(XOR_LEVELS),$(eval XOR_B_$(level) ?= $(call xor_gds,$(level),b)))
gds_xor = $(XOR_PYTHON) $(PROJECT_ROOT)/scripts/gds_xor.py --threads $(XOR_THREADS)

.PHONY: gds-xor gds-xor-selftest $(addprefix gds-xor-,$(XOR_LEVELS)) $(addprefix gds-xor-selftest-,$(XOR_LEVELS))
gds-xor: $(addprefix gds-xor-,$(XOR_LEVELS))

$(addprefix gds-xor-,$(XOR_LEVELS)): gds-xor-%:
	@for file in $(XOR_A_$*) $(XOR_B_$*); do test -f $$file || { echo "$$file is missing"; exit 1; }; done
	mkdir -p $(XOR_OUT)
	rm -f $(XOR_OUT)/$*.txt
	$(gds_xor) $(XOR_A_$*) $(XOR_B_$*) --report $(XOR_OUT)/$*.txt > $(XOR_OUT)/$*.log 2>&1; \
	  status=$$?; grep -E '^(Time|FAIL|gds-xor)' $(XOR_OUT)/$*.log; exit $$status

# Self-test
# Each level's A is compared with itself and with faulty copies. At the top the
# fault goes into the loop's cell, so that the search through the hierarchy is
# tested too. A moved flop, an added inverter and a V0 box must fail, an M1 box
# must pass. A crash writes no verdict line, so it fails here as well.
XOR_SELFTEST = $(XOR_OUT)/selftest
xor_case_cell_afc_top = afc_loop
XOR_FAILING = moved added v0
XOR_PASSING = m1

gds-xor-selftest: $(addprefix gds-xor-selftest-,$(XOR_LEVELS))

$(addprefix gds-xor-selftest-,$(XOR_LEVELS)): gds-xor-selftest-%:
	@test -f $(XOR_A_$*) || { echo "$(XOR_A_$*) is missing"; exit 1; }
	rm -rf $(XOR_SELFTEST)/$*
	mkdir -p $(XOR_SELFTEST)/$*
	$(XOR_PYTHON) $(PROJECT_ROOT)/tests/cases/gds_xor_cases.py $(XOR_A_$*) $(XOR_SELFTEST)/$* \
	  $(addprefix --cell ,$(xor_case_cell_$*))
	@failed=""; \
	for case in same $(XOR_PASSING) $(XOR_FAILING); do \
	  expect=PASS; case " $(XOR_FAILING) " in *" $$case "*) expect=FAIL;; esac; \
	  copy=$(XOR_SELFTEST)/$*/$$case.gds; [ $$case = same ] && copy=$(XOR_A_$*); \
	  $(gds_xor) $(XOR_A_$*) $$copy --report $(XOR_SELFTEST)/$*/$$case.txt > $(XOR_SELFTEST)/$*/$$case.log 2>&1; \
	  status=$$?; verdict=$$(tail -1 $(XOR_SELFTEST)/$*/$$case.txt 2>/dev/null | cut -d' ' -f2 | tr -d ,); \
	  echo "$*: $$case: exit $$status, $${verdict:-no verdict}, expected $$expect"; \
	  if [ $$expect = PASS ]; then [ $$status = 0 ] && [ "$$verdict" = PASS ] || failed="$$failed $$case"; \
	  else [ $$status = 1 ] && [ "$$verdict" = FAIL ] || failed="$$failed $$case"; fi; \
	done; \
	rm -f $(XOR_SELFTEST)/$*/*.gds; \
	if [ -n "$$failed" ]; then echo "gds-xor-selftest-$*: wrong verdict on:$$failed"; exit 1; fi; \
	echo "gds-xor-selftest-$*: every case as expected"

# Flat timing of stepping B
# The project's flat timing check on B's layouts: B's loop alone, and the top
# flat with A's slices and B's loop under their instances, on sign-off's
# extraction of afc_loop_b and afc_top_b. STEPPING=b leaves the top's squelch
# wire bound out, as B's sign-off configuration does, so that the squelch path
# is timed end to end against the period. Reports in build/checks-b.
FLAT_B_OUT ?= $(PROJECT_ROOT)/build/checks-b
FLAT_B_LOOP = $(PROJECT_ROOT)/build/flow/afc_loop/results/asap7/afc_loop/b
.PHONY: flat-timing-b
flat-timing-b:
	@for file in $(FLAT_B_LOOP)/6_final.v $(PROJECT_ROOT)/build/signoff/afc_loop_b/parasitics/SS.spef \
	  $(PROJECT_ROOT)/build/signoff/afc_top_b/parasitics/SS.spef; do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; done
	STEPPING=b $(MAKE) --no-print-directory -k -f $(PROJECT_ROOT)/Makefile flat-timing-afc_loop flat-timing-afc_top \
	  CHECK_OUT=$(FLAT_B_OUT) FINAL_NETLIST_afc_loop=$(FLAT_B_LOOP)/6_final.v \
	  SPEF_DIR_afc_loop=$(PROJECT_ROOT)/build/signoff/afc_loop_b/parasitics \
	  SPEF_DIR_afc_top=$(PROJECT_ROOT)/build/signoff/afc_top_b/parasitics
