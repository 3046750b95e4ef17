# Setup and hold at the two enables that stepping B rewires, one corner

if { [catch { source [file join [file dirname [info script]] .. scripts timing_setup.tcl] } message] } {
  puts "error: $message"
  if { [info exists ::report] } {
    puts $::report "error: $message"
    close $::report
  }
  exit 2
}

proc figure { command } {
  with_output_to_variable text { uplevel #0 $command }
  if { ![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value] } {
    say "error: no figure from $command"
    finish 2
  }
  return $value
}

set margin [expr { [info exists ::env(B_SLACK_PS)] ? $::env(B_SLACK_PS) : 0 }]
set missed 0
set paths [open [file join $::env(TIMING_OUT) paths.txt] w]
foreach register {diff_enable integ_enable} {
  set pins [get_pins -quiet "${register}*/D"]
  if { [llength $pins] != 1 } {
    say "error: [llength $pins] D pins for the register $register in $run_label"
    finish 2
  }
  foreach { side check } {max setup min hold} {
    set path [find_timing_paths -to $pins -path_delay $side]
    if { [llength $path] == 0 } {
      say "error: no timed $check path to [get_full_name $pins] in $run_label"
      finish 2
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    if { $slack < $margin } {
      set missed 1
    }
    say [format "%s: %s slack %7.1f ps at %s from %s, %s" $run_label $check $slack [get_full_name $pins] $start \
      [expr { $slack < $margin ? "MISSED" : "met" }]]
    with_output_to_variable text { report_checks -to $pins -path_delay $side -fields {slew capacitance nets} -digits 1 }
    puts $paths $text
  }
}

# Paths that share a net with the change: through the registers whose outputs
# gained spare loads, and into the registers that keep the enables' old inputs
foreach { direction pattern } {
  -through stage10_exponent*/QN
  -through stage4_new_path*/QN
  -to stage5_valid*/D
  -to stage11_valid*/D
} {
  set pins [get_pins -quiet $pattern]
  if { [llength $pins] == 0 } {
    say "error: no pins $pattern in $run_label"
    finish 2
  }
  set line [format "%s: %-8s %-22s" $run_label $direction $pattern]
  foreach { side check } {max setup min hold} {
    set path [find_timing_paths $direction $pins -path_delay $side]
    if { [llength $path] == 0 } {
      say "error: no timed $check path $direction $pattern in $run_label"
      finish 2
    }
    set slack [get_property $path slack]
    if { $slack < $margin } {
      set missed 1
    }
    append line [format "  %s %7.1f ps" $check $slack]
  }
  say $line
}
close $paths

# The whole loop
say [format "%s: worst setup %s ps, worst hold %s ps over the loop" $run_label \
  [figure { report_worst_slack -max -digits 1 }] [figure { report_worst_slack -min -digits 1 }]]
finish $missed
