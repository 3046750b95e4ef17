# B stepping sources: A's RTL and testbench copied to build/b and patched (make b-sources)

B_TREE = build/b
B_DIR = $(PROJECT_ROOT)/$(B_TREE)
B_RTL_PATCH = $(PROJECT_ROOT)/eco/b_rtl.patch
B_TB_PATCH = $(PROJECT_ROOT)/eco/b_tb.patch
B_TB_FILES = $(PROJECT_ROOT)/eco/afc_tb_stepping_b.svh
B_DESIGNS = design.json designs/afc_loop.json

.PHONY: b-sources
b-sources: $(B_DIR)/design.json

# A hunk that does not apply exactly stops the build before anything is written, and a
# fuzzy match counts as not applying, so that a changed A source is never patched blindly.
B_PATCH = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(B_DIR)/next

$(B_DIR)/design.json: $(wildcard $(PROJECT_ROOT)/rtl/*.sv) $(shell find $(PROJECT_ROOT)/tb -type f) \
  $(B_RTL_PATCH) $(B_TB_PATCH) $(B_TB_FILES) $(PROJECT_ROOT)/eco/b_design.py $(addprefix $(PROJECT_ROOT)/,$(B_DESIGNS))
	rm -rf $(B_DIR)/next
	mkdir -p $(B_DIR)/next
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(B_DIR)/next/
	$(B_PATCH) --dry-run < $(B_RTL_PATCH)
	$(B_PATCH) --dry-run < $(B_TB_PATCH)
	$(B_PATCH) < $(B_RTL_PATCH)
	$(B_PATCH) < $(B_TB_PATCH)
	cp $(B_TB_FILES) $(B_DIR)/next/tb/
	rm -rf $(B_DIR)/rtl $(B_DIR)/tb
	mv $(B_DIR)/next/rtl $(B_DIR)/next/tb $(B_DIR)/
	rm -rf $(B_DIR)/next
	cd $(PROJECT_ROOT) && python3 eco/b_design.py $(B_TREE) $(B_DESIGNS)
