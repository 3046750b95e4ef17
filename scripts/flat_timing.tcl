# Setup and hold of a level's final layout in one mode and corner, flat across its partitions

if { [catch { source [file join [file dirname [info script]] timing_setup.tcl] } message] } {
  puts "error: $message"
  if { [info exists ::report] } {
    puts $::report "error: $message"
    close $::report
  }
  exit 2
}

proc capture { command } {
  with_output_to_variable text { uplevel #0 $command }
  return $text
}

proc figure { command } {
  if { ![regexp {(-?[0-9.]+)\s*$} [string trim [capture $command]] -> value] } {
    error "no figure from $command"
  }
  return $value
}

# Worst endpoints over every path group, as "slack endpoint"
proc worst_endpoints { side count } {
  set rows {}
  foreach line [split [capture [list report_checks -path_delay $side -format end -group_path_count $count]] "\n"] {
    if { [regexp {^(\S+).*\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> endpoint slack] } {
      lappend rows [list $slack $endpoint]
    }
  }
  return [lrange [lsort -real -index 0 $rows] 0 [expr { $count - 1 }]]
}

proc find_pin { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

# Loads one wire away, leaving out arcs inside the driving cell
proc loads { pin } {
  set name [get_full_name $pin]
  set instance [file dirname $name]
  set found {}
  foreach load [get_fanout -from $pin -pin_levels 1] {
    set load_name [get_full_name $load]
    if { $load_name ne $name && ($instance eq "." || [file dirname $load_name] ne $instance) } {
      lappend found $load_name
    }
  }
  return $found
}

# The report's line for the pin reads "NAME VALUE", with the case setting after it if any
proc constant { pin } {
  return [regexp -line {^\S+ [01](\s|$)} [capture [list report_constant $pin]]]
}

proc names { pins { count 5 } } {
  set shown [lrange $pins 0 [expr { $count - 1 }]]
  if { [llength $pins] > $count } {
    lappend shown "and [expr { [llength $pins] - $count }] more"
  }
  return [join $shown ", "]
}

if { [catch {
  set failures {}

  # Slack, first, so that the timer's own warnings come out before the reports below
  set setup_wns [figure { report_wns -max -digits 2 }]
  set setup_tns [figure { report_tns -max -digits 2 }]
  set hold_wns [figure { report_wns -min -digits 2 }]
  set hold_tns [figure { report_tns -min -digits 2 }]
  set setup_worst [figure { report_worst_slack -max -digits 2 }]
  set hold_worst [figure { report_worst_slack -min -digits 2 }]

  # Parasitics: every driver with loads must be annotated in full. Drivers of
  # constants and of nets without loads do not count.
  set text [capture { report_parasitic_annotation -report_unannotated }]
  set unannotated {}
  set partial {}
  set list ""
  set unexplained {}
  foreach line [split $text "\n"] {
    if { [regexp {^Found \d+ unannotated} $line] } {
      set list unannotated
    } elseif { [regexp {^Found \d+ partially} $line] } {
      set list partial
    } elseif { $list ne "" && [regexp {^\s+(\S+)\s*$} $line -> name] } {
      lappend $list $name
    }
  }
  set ignored 0
  foreach name $unannotated {
    set pin [find_pin $name]
    if { $pin eq "" } {
      error "cannot find the unannotated driver $name"
    }
    if { [constant $pin] || [llength [loads $pin]] == 0 } {
      incr ignored
    } else {
      lappend unexplained $name
    }
  }
  say "$run_label: [llength $unannotated] drivers without parasitics, $ignored of them constant or without loads;\
    [llength $partial] annotated in part"
  if { [llength $unexplained] > 0 } {
    say "  without parasitics: [names $unexplained]"
    lappend failures "[llength $unexplained] drivers without parasitics"
  }
  if { [llength $partial] > 0 } {
    say "  annotated in part: [names $partial]"
    lappend failures "[llength $partial] drivers annotated in part"
  }

  say [format "  setup WNS %.2f TNS %.2f ps (worst slack %.2f), hold WNS %.2f TNS %.2f ps (worst slack %.2f)" \
    $setup_wns $setup_tns $setup_worst $hold_wns $hold_tns $hold_worst]
  foreach { side label } { max setup min hold } {
    foreach row [worst_endpoints $side 3] {
      say [format "    %-5s %9.2f ps at %s" $label {*}$row]
    }
  }
  # Worst paths with each cell's input pin, so that wire and cell delay can be
  # told apart (worst_paths.py)
  foreach side { max min } {
    set stream [open [file join $::env(TIMING_OUT) worst_$side.rpt] w]
    puts $stream [capture [list report_checks -path_delay $side -fields {input_pin} -digits 4]]
    close $stream
  }

  if { $setup_worst < 0 } {
    lappend failures "setup slack $setup_worst ps"
  }
  # Hold must keep 5 ps beyond the 8 ps uncertainty, as sign-off asks of each level.
  set hold_least [expr { [info exists ::env(HOLD_LEAST)] ? $::env(HOLD_LEAST) : 5.0 }]
  if { $hold_worst < $hold_least } {
    lappend failures "hold slack $hold_worst ps, under $hold_least ps"
  }

  # Unconstrained endpoints: constants and ports that drive nothing are explained
  set endpoints {}
  set listing 0
  foreach line [split [capture { check_setup -unconstrained_endpoints -verbose }] "\n"] {
    if { [regexp {unconstrained endpoints?\.} $line] } {
      set listing 1
    } elseif { $listing && [regexp {^\s+(\S+)\s*$} $line -> name] } {
      lappend endpoints $name
    }
  }
  set unexplained {}
  set explained {}
  foreach name $endpoints {
    set pin [find_pin $name]
    if { $pin eq "" } {
      error "cannot find the unconstrained endpoint $name"
    }
    if { [constant $pin] } {
      lappend explained "$name (constant)"
    } elseif { [get_ports -quiet $name] ne "" && [get_property [get_ports $name] direction] eq "input"
               && [llength [loads $pin]] == 0 } {
      lappend explained "$name (input that drives nothing)"
    } else {
      lappend unexplained $name
    }
  }
  say "  [llength $endpoints] unconstrained endpoints, [llength $explained] of them explained"
  if { [llength $explained] > 0 } {
    say "  explained: [names $explained]"
  }
  if { [llength $unexplained] > 0 } {
    say "  unexplained: [names $unexplained 10]"
    lappend failures "[llength $unexplained] unconstrained endpoints"
  }

  if { [llength $failures] > 0 } {
    say "$run_label: MISSED, [join $failures {, }]"
    finish 1
  }
  say "$run_label: met"
} message] } {
  say "error: $message"
  finish 2
}
finish 0
