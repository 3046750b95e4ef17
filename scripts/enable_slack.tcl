# Setup slack at the two enables that the B stepping rewires: the difference
# enable and the integrator update enable of the loop, at least 300 ps

if { [catch { source [file join [file dirname [info script]] timing_setup.tcl] } message] } {
  puts "error: $message"
  if { [info exists ::report] } {
    puts $::report "error: $message"
    close $::report
  }
  exit 2
}

set limit [expr { [info exists ::env(ENABLE_SLACK_PS)] ? $::env(ENABLE_SLACK_PS) : 300 }]
set missed 0
foreach register {diff_enable integ_enable} {
  set pins [get_pins -quiet "${register}*/D"]
  if { [llength $pins] != 1 } {
    say "error: [llength $pins] D pins for the register $register in $run_label"
    finish 2
  }
  set path [find_timing_paths -to $pins -path_delay max]
  if { [llength $path] == 0 } {
    say "error: no timed path to [get_full_name $pins] in $run_label"
    finish 2
  }
  set slack [get_property $path slack]
  set verdict [expr { $slack >= $limit ? "met" : "MISSED" }]
  if { $slack < $limit } {
    set missed 1
  }
  say [format "%s: setup slack %.1f ps at %s against %d ps %s" $run_label $slack [get_full_name $pins] $limit $verdict]
}
finish $missed
