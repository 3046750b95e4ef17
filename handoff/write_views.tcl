# Timing view, clock insertion and (at the slow corner) LEF abstract of the
# final top, one corner a session

foreach name {HANDOFF_CORNER HANDOFF_LIBS HANDOFF_DB HANDOFF_SPEF HANDOFF_SDC HANDOFF_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "error: $name is not set"
    exit 2
  }
}
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
foreach path [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if { ![file readable $path] } {
    puts "error: missing input $path"
    exit 2
  }
}
file mkdir $out

# Final layout with its extraction
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]
if { [llength [get_lib_cells -quiet */BUFx4_ASAP7_75t_L]] == 0 } {
  puts "error: no standard cell library is loaded"
  exit 2
}

# The constraints are read without the input driving cells, because the timing
# model would otherwise count the clock port's driver into every arc.
set ::env(WRITE_VIEWS) 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Clock insertion at the top's own flops, rising edge. The early and late
# means are kept apart, since derating pulls them 10% apart. The partitions'
# clock pins are listed on their own, because their own trees lie inside
# their timing views.
set report [open [file join $out insertion_$corner.txt] w]
set table [open [file join $out insertion_$corner.tsv] w]
puts $table "clock or pin\tflops\tearly minimum\tearly mean\tlate mean\tlate maximum"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set early_times {}
  set late_times {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] is_macro] } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { $early eq "" || $late eq "" } {
      continue
    }
    lappend early_times $early
    lappend late_times $late
  }
  set count [llength $early_times]
  if { $count == 0 } {
    puts "error: no flop of $design is clocked by $name"
    exit 1
  }
  set early_mean [expr { [tcl::mathop::+ {*}$early_times] / $count }]
  set late_mean [expr { [tcl::mathop::+ {*}$late_times] / $count }]
  set early_minimum [tcl::mathfunc::min {*}$early_times]
  set late_maximum [tcl::mathfunc::max {*}$late_times]
  puts $report [format "%s %.1f %.1f" $name $early_mean $late_mean]
  puts $table [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $name $count $early_minimum $early_mean $late_mean $late_maximum]
  puts [format "%s %s: %d flops, insertion %.1f to %.1f ps, means %.1f early and %.1f late" \
    $corner $name $count $early_minimum $late_maximum $early_mean $late_mean]
}
foreach cell [get_cells -filter "is_macro == 1"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { ![sta::is_clock $pin] } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $table [format "%s\t\t%.1f\t\t\t%.1f" [get_full_name $pin] $early $late]
  }
}
close $report
close $table

# Views
write_timing_model -library_name ${design}_$corner [file join $out ${design}_$corner.lib]
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers [file join $out $design.lef]
}
