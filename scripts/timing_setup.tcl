# Final netlists, parasitics and constraints of one level, mode and corner

foreach name {TIMING_LEVEL TIMING_MODE TIMING_CORNER TIMING_LIBS TIMING_NETLISTS TIMING_SPEF TIMING_SDC TIMING_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
set level $::env(TIMING_LEVEL)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set partitions [expr { [info exists ::env(TIMING_PARTITIONS)] ? $::env(TIMING_PARTITIONS) : "" }]
file mkdir $::env(TIMING_OUT)
set report [open [file join $::env(TIMING_OUT) report.txt] w]

proc say { line } {
  puts $line
  puts $::report $line
}

proc finish { status } {
  close $::report
  exit $status
}

proc need_file { path } {
  if { ![file readable $path] } {
    error "missing input $path"
  }
}

foreach path [concat $::env(TIMING_LIBS) $::env(TIMING_NETLISTS) $::env(TIMING_SPEF) $::env(TIMING_SDC)] {
  need_file $path
}

# Netlists, linked from Liberty alone
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
if { ![link_design -hier $level -no_black_boxes] } {
  error "$level does not link: a cell is in no Liberty file or a module is missing"
}

# Parasitics: the level's own, then each partition's under each of its instances
read_spef $::env(TIMING_SPEF)
set instance_count 0
foreach entry $partitions {
  lassign [split $entry =] module spef
  need_file $spef
  set instances [get_cells -hierarchical -quiet * -filter "ref_name == $module"]
  if { [llength $instances] == 0 } {
    error "no instance of $module in $level"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $spef
    incr instance_count
  }
}

# Constraints as sign-off reads them, with the tree built and clocks propagated.
# The constraints pick the SRAM derates by the corner's role.
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $corner
# Stepping B's runs set STEPPING, as its sign-off configuration does
if { [info exists ::env(STEPPING)] && $::env(STEPPING) ne "" } {
  set ::STEPPING $::env(STEPPING)
}
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set run_label "$level $mode $corner"
if { $instance_count > 0 } {
  append run_label " (flat, $instance_count partition instances)"
}
