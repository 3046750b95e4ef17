# Abstract of a placed partition: LEF, and the timing view of the one corner
# that CORNERS names. Run once for each corner, because with several corners
# loaded every view takes the slow corner's clock to output.

source $::env(SCRIPTS_DIR)/load.tcl

# The view is written without the input driving cells, which would otherwise
# be counted into every arc.
set stage $::env(ABSTRACT_SOURCE)
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set target [open $::env(RESULTS_DIR)/${stage}_abstract.sdc w]
while { [gets $source line] >= 0 } {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $target $line
  }
}
close $source
close $target

load_design $stage.odb ${stage}_abstract.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
