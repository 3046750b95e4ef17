# Abstract of a placed partition: LEF, and the timing view of the one corner
# that CORNERS names. Run once for each corner, because with several corners
# loaded every view takes the slow corner's clock to output.

source $::env(SCRIPTS_DIR)/load.tcl

# The constraints are read as written, not as the flow saved them, so that
# WRITE_VIEWS leaves out the input driving cells. The timing model would
# otherwise count the clock port's driver into every arc.
if { ![info exists ::env(WRITE_VIEWS)] } {
  utl::error FLW 940 "Views are written with WRITE_VIEWS set."
}
set stage $::env(ABSTRACT_SOURCE)
set corner [lindex $::env(CORNERS) 0]
set ::SIGNOFF_ROLE $corner
file copy -force $::env(SDC_FILE) $::env(RESULTS_DIR)/${stage}_views.sdc
load_design $stage.odb ${stage}_views.sdc
if { [llength [get_lib_cells -quiet */BUFx4_ASAP7_75t_L]] == 0 } {
  utl::error FLW 941 "No library is loaded."
}

# A routed block is timed on its extracted wires and its own clock tree
if { $stage eq "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
