# Placed netlist for the equivalence check, after scan stitching. Taps and
# other cells without logic are left out.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(NETLIST_STAGE).odb 2_floorplan.sdc
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).v
