# Slew at every clock pin of a level's final layout in one mode and corner, against its limit

if { [catch { source [file join [file dirname [info script]] timing_setup.tcl] } message] } {
  puts "error: $message"
  if { [info exists ::report] } {
    puts $::report "error: $message"
    close $::report
  }
  exit 2
}

# Liberty limits in ps: the pin's max_transition, else the library's default
array set liberty_text {}

proc liberty_value { text name } {
  if { [regexp "(?:^|\\s)$name\\s*:\\s*\"?(\[0-9.eE+-\]+)" $text -> value] } {
    return $value
  }
  return ""
}

proc liberty_limit { file cell pin } {
  global liberty_text
  if { ![info exists liberty_text($file)] } {
    set stream [open $file rb]
    set data [read $stream]
    close $stream
    if { [string match *.gz $file] } {
      set data [zlib gunzip $data]
    }
    set liberty_text($file) $data
  }
  set text $liberty_text($file)
  if { ![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit] } {
    error "$file has no time_unit of 1ps or 1ns"
  }
  set scale [expr { $unit eq "ns" ? 1000.0 : 1.0 }]

  set limit ""
  if { [regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text at] } {
    set body [string range $text [lindex $at 0] end]
    set next [regexp -inline -indices -start 1 {\n\s*cell\s*\(} $body]
    if { $next ne "" } {
      set body [string range $body 0 [lindex $next 0 0]]
    }
    if { [regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $body at] } {
      set pin_body [string range $body [lindex $at 1] end]
      set next [regexp -inline -indices {\n\s*(pin|bus|bundle)\s*\(} $pin_body]
      if { $next ne "" } {
        set pin_body [string range $pin_body 0 [lindex $next 0 0]]
      }
      set limit [liberty_value $pin_body max_transition]
    }
  }
  if { $limit eq "" } {
    set limit [liberty_value $text default_max_transition]
  }
  if { $limit eq "" } {
    return ""
  }
  return [expr { $limit * $scale }]
}

if { [catch {
  with_output_to_variable units { report_units }
  if { ![regexp {time\s+1ps} $units] } {
    error "the timer works in other units than ps: $units"
  }

  # Limit from the constraints: a design or clock path max_transition, as the timer holds it
  set written [file join $::env(TIMING_OUT) constraints.sdc]
  write_sdc $written
  set stream [open $written]
  set constraint_limit ""
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^set_max_transition\s+([0-9.]+)(.*)$} $line -> value objects]
         && ([string match {*current_design*} $objects] || [string match {*-clock_path*} $objects]) } {
      if { $constraint_limit eq "" || $value < $constraint_limit } {
        set constraint_limit $value
      }
    }
  }
  close $stream

  # Clock pins: Liberty clock inputs that a clock reaches
  set clock_pins {}
  foreach pin [get_pins -hierarchical * -filter "is_clock == 1 && direction == input"] {
    set port [get_property $pin liberty_port]
    if { $port ne "" && [get_property $port is_clock] } {
      lappend clock_pins $pin
    }
  }
  if { [llength $clock_pins] == 0 } {
    error "no clock pins found"
  }

  set worst_slew 0.0
  set worst_pin ""
  set least_margin ""
  set margin_pin ""
  set margin_limit 0.0
  set over {}
  array set limits {}
  foreach pin $clock_pins {
    set port [get_property $pin liberty_port]
    set cell [get_property $port lib_cell]
    set key "[get_property $cell filename] [get_name $cell] [get_name $port]"
    if { ![info exists limits($key)] } {
      set limits($key) [liberty_limit {*}$key]
      if { $limits($key) eq "" } {
        error "no max_transition for [get_name $cell]/[get_name $port] in [get_property $cell filename]"
      }
    }
    set limit $limits($key)
    if { $constraint_limit ne "" && $constraint_limit < $limit } {
      set limit $constraint_limit
    }
    set slew [get_property $pin slew_max]
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    set margin [expr { $limit - $slew }]
    if { $least_margin eq "" || $margin < $least_margin } {
      set least_margin $margin
      set margin_pin [get_full_name $pin]
      set margin_limit $limit
    }
    if { $slew > $limit } {
      lappend over [format "%s %.1f ps against %.1f" [get_full_name $pin] $slew $limit]
    }
  }

  if { $constraint_limit eq "" } {
    set limit_source "Liberty max_transition, as the constraints set no limit"
  } else {
    set limit_source "the lower of the constraints' $constraint_limit ps and Liberty max_transition"
  }
  say [format "%s: %d clock pins, worst slew %.1f ps at %s" $run_label [llength $clock_pins] $worst_slew $worst_pin]
  say [format "  least margin %.1f ps at %s, against %.1f ps from %s" $least_margin $margin_pin $margin_limit $limit_source]
  if { [llength $over] > 0 } {
    say "  over the limit: [llength $over]"
    foreach line [lrange $over 0 9] {
      say "    $line"
    }
    say "$run_label: clock-pin slew MISSED"
    finish 1
  }
  say "$run_label: clock-pin slew met"
} message] } {
  say "error: $message"
  finish 2
}
finish 0
