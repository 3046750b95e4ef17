# Hand-off constraints of one mode at one corner, with plain port delays

if { [llength $argv] != 4 } {
  puts stderr "usage: tclsh plain_sdc.tcl SOURCE_SDC INSERTION_FILE TITLE OUT_SDC"
  exit 2
}
lassign $argv source_file insertion_file title out_file

# Mean insertion of each clock (ps), as "clock early late" lines
set insertion [dict create]
set handle [open $insertion_file]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> clock early late] } {
    dict set insertion $clock [dict create early $early late $late]
  }
}
close $handle
if { [dict size $insertion] == 0 } {
  puts stderr "$insertion_file: no insertion delays"
  exit 1
}

# Commands run in a safe interpreter of their own, which records each one. A
# command that is not known stops the run, so that no constraint is dropped unseen.
set recorder [interp create -safe]

# The stepping, which the constraints read where A and B differ
if { [info exists ::env(STEPPING)] } {
  interp eval $recorder [list set ::STEPPING $::env(STEPPING)]
}
set emitted {}

proc quote { word } {
  if { [string match {\[*\]} $word] } {
    return $word
  }
  if { $word eq "" || [regexp {[\s\[\]\$\{\}\"]} $word] } {
    return "{$word}"
  }
  return $word
}

proc emit { command args } {
  lappend ::emitted [join [concat [list $command] [lmap word $args { quote $word }]] " "]
}

proc object { kind args } {
  if { [llength $args] == 0 } {
    return "\[$kind\]"
  }
  return "\[$kind [quote [join $args { }]]\]"
}

# The constraints set their port delays against the mean clock arrival at the
# block's flops, through a procedure of the sign-off command that measures the
# tree in the timer. It comes back here as a marker, and each port delay
# becomes a number against the clock edge at the port: an input delay gains
# the mean insertion and an output delay loses it. A -max delay takes the late
# mean and a -min delay the early one, as the timer does with a reference flop
# that shares most of its tree with the port flops.
proc mean_arrival { clock } {
  if { ![dict exists $::insertion $clock] } {
    error "no insertion delay for $clock"
  }
  return [list -clock $clock -reference_pin "mean_arrival:$clock"]
}

proc port_delay { command direction args } {
  set words {}
  set clock ""
  set delay ""
  set sides {}
  for { set index 0 } { $index < [llength $args] } { incr index } {
    set word [lindex $args $index]
    switch -- $word {
      -clock {
        lappend words $word [lindex $args [incr index]]
      }
      -reference_pin {
        set pin [lindex $args [incr index]]
        if { ![regexp {^mean_arrival:(.+)$} $pin -> clock] } {
          error "$command: a reference pin other than the mean arrival ($pin)"
        }
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      default {
        if { $delay eq "" && [string is double -strict $word] } {
          set delay $word
        } else {
          lappend words $word
        }
      }
    }
  }
  if { $delay eq "" } {
    error "$command without a delay: $args"
  }
  if { [llength $sides] == 0 } {
    set sides {max min}
  }
  foreach side $sides {
    set value $delay
    if { $clock ne "" } {
      set shift [dict get $::insertion $clock [expr { $side eq "max" ? "late" : "early" }]]
      set value [expr { $direction eq "input" ? $delay + $shift : $delay - $shift }]
    }
    emit $command {*}[linsert $words end-1 -$side [format %.1f $value]]
  }
}

set sdc_commands {
  create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load
  set_timing_derate set_max_delay set_min_delay set_false_path set_multicycle_path
  set_clock_groups set_max_transition set_input_transition set_clock_latency
}
foreach command $sdc_commands {
  interp alias $recorder $command {} emit $command
}
foreach kind {get_ports get_clocks get_pins get_cells get_nets all_inputs all_outputs all_clocks all_registers} {
  interp alias $recorder $kind {} object $kind
}
interp alias $recorder set_input_delay {} port_delay set_input_delay input
interp alias $recorder set_output_delay {} port_delay set_output_delay output
interp alias $recorder at_mean_arrival {} mean_arrival

# The top's constraints derate the partitions' SRAM cells only in a run that loads them.
# The hand-off times the partitions through their own views, which carry those derates,
# so no SRAM cell is found here and the derate is left out.
interp eval $recorder { proc get_lib_cells { args } { return {} } }
interp eval $recorder { proc unknown { args } { error "not a known constraint: [lindex $args 0]" } }

# The sign-off command's script is never read, since mean_arrival stands for it
interp alias $recorder source {} skip_source
proc skip_source { path } {
  if { [file tail $path] ne "sdc.tcl" } {
    error "the constraints source $path, which the hand-off does not carry"
  }
}

# Commands in order. A paragraph's comments go out with its first command that
# gives lines, and are dropped with a paragraph that gives none.
set handle [open $source_file]
set lines [split [read $handle] "\n"]
close $handle

set body {}
set comments {}
set paragraph_started 0
set command ""
foreach line [lrange $lines 1 end] {
  if { $command eq "" && [string trim $line] eq "" } {
    set comments {}
    set paragraph_started 0
    continue
  }
  if { $command eq "" && [regexp {^\s*#} $line] } {
    lappend comments $line
    continue
  }
  append command $line "\n"
  if { ![info complete $command] } {
    continue
  }
  set emitted {}
  if { [catch { interp eval $recorder $command } message] } {
    puts stderr "$source_file: $message"
    exit 1
  }
  if { [llength $emitted] > 0 } {
    if { !$paragraph_started && [llength $body] > 0 } {
      lappend body ""
    }
    set paragraph_started 1
    lappend body {*}$comments {*}$emitted
    set comments {}
  }
  set command ""
}
if { $command ne "" } {
  puts stderr "$source_file: unfinished command at the end"
  exit 1
}

set handle [open $out_file w]
puts $handle "# $title (ps, fF)"
puts $handle "# Generated from [file tail $source_file] by the hand-off build; do not edit."
puts $handle "# Port delays count from the clock edge at the block's clock port and hold the"
puts $handle "# block's mean insertion delay at this corner, the late one in -max delays and"
puts $handle "# the early one in -min delays:"
dict for {clock edges} $insertion {
  puts $handle [format "#   %-10s %7.1f early %7.1f late" $clock [dict get $edges early] [dict get $edges late]]
}
puts $handle ""
puts $handle [join $body "\n"]
close $handle
