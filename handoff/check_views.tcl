# One hand-off view set timed in a fresh session, one mode and corner

proc say { line } {
  puts $line
  if { [info exists ::report] } {
    puts $::report $line
  }
}

proc stop { status message } {
  say $message
  if { [info exists ::report] } {
    close $::report
  }
  exit $status
}

foreach name {CHECK_VIEW CHECK_LABEL CHECK_LIBS CHECK_VERILOG CHECK_TOP CHECK_SDC CHECK_UNTIMED CHECK_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop 2 "error: $name is not set"
  }
}
set view $::env(CHECK_VIEW)
set report [open $::env(CHECK_REPORT) w]
set lefs [expr { [info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : "" }]
set spef [expr { [info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "" }]
foreach path [concat $::env(CHECK_LIBS) $lefs $spef $::env(CHECK_VERILOG) $::env(CHECK_SDC)] {
  if { ![file readable $path] } {
    stop 2 "error: missing input $path"
  }
}

if { [catch {
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_VERILOG)
  link_design $::env(CHECK_TOP)
  if { $spef ne "" } {
    read_spef $spef
  }
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
} message] } {
  stop 2 "error: the views do not load: $message"
}

# The block view is the block's LEF and Liberty alone under a wrapper, and the
# netlist view its netlist and extraction with the partitions' Liberty
if { $view eq "block" } {
  set cells [get_cells *]
  if { [llength $cells] != 1 || [get_property [lindex $cells 0] ref_name] ne [string map {_wrapper ""} $::env(CHECK_TOP)] } {
    stop 2 "error: the wrapper does not hold the block alone"
  }
  if { [llength [get_lib_cells -quiet */[get_property [lindex $cells 0] ref_name]]] != 1 } {
    stop 2 "error: no single Liberty cell for the block"
  }
}

# What is left untimed
# Outputs that the netlist ties to a constant have no arc in the Liberty view,
# where they read as unconstrained. The netlist run lists them, and the block
# run of the same mode and corner accepts exactly those.
set failed 0
if { $view eq "netlist" } {
  set untimed {}
  foreach port [all_outputs] {
    if { [llength [find_timing_paths -to $port -path_delay max]] > 0 } {
      continue
    }
    set name [get_full_name $port]
    with_output_to_variable value [list report_constant $port]
    if { ![regexp -line {^\S+ [01](\s|$)} $value] } {
      say "error: $name has no timed path and is not constant"
      set failed 1
      continue
    }
    lappend untimed $name
  }
  set handle [open $::env(CHECK_UNTIMED) w]
  puts $handle [join [lsort -dictionary $untimed] "\n"]
  close $handle
  say "$::env(CHECK_LABEL): [llength $untimed] outputs tied to a constant, without a timed path"
  set accepted {}
} else {
  if { ![file readable $::env(CHECK_UNTIMED)] } {
    stop 2 "error: no list of constant outputs from the netlist run ($::env(CHECK_UNTIMED))"
  }
  set handle [open $::env(CHECK_UNTIMED)]
  set accepted [split [string trim [read $handle]] "\n"]
  close $handle
}
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
set unconstrained {}
set excused 0
foreach line [split [string trim $text] "\n"] {
  if { [regexp {unconstrained endpoints\.$} $line] } {
    continue
  }
  if { [regexp {^\s+(\S+)$} $line -> endpoint] } {
    if { $endpoint in $accepted } {
      incr excused
    } else {
      lappend unconstrained $endpoint
    }
    continue
  }
  if { [string trim $line] ne "" } {
    say $line
    set failed 1
  }
}
if { $excused > 0 } {
  say "$::env(CHECK_LABEL): $excused unconstrained outputs, each tied to a constant in the netlist"
}
if { [llength $unconstrained] > 0 } {
  say "$::env(CHECK_LABEL): [llength $unconstrained] unconstrained endpoints"
  foreach endpoint $unconstrained {
    say "  $endpoint"
  }
  set failed 1
}
foreach side {max min} {
  set groups [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if { [llength $groups] == 0 } {
    say "error: no timed path for $side delay"
    set failed 1
    continue
  }
  set worst ""
  foreach path $groups {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  lassign $worst slack endpoint
  set check [expr { $side eq "max" ? "setup" : "hold" }]
  set least [expr { $side eq "max" ? 0.0 : 5.0 }]
  set verdict [expr { $slack < $least ? "VIOLATED" : "met" }]
  say [format "%s %s: %d path groups, worst %.2f ps at %s (%s)" \
    $::env(CHECK_LABEL) $check [llength $groups] $slack $endpoint $verdict]
  if { $slack < $least } {
    set failed 1
  }
}
stop $failed [expr { $failed ? "$::env(CHECK_LABEL): FAIL" : "$::env(CHECK_LABEL): pass" }]
