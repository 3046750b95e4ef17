# Placement summary at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_place_summary.txt w]

# Cell counts
set counts [dict create standard 0 tap 0 flop 0 scan_flop 0 buffer 0 macro 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    dict incr counts macro
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [string match TAPCELL* $name] } {
    dict incr counts tap
  } else {
    dict incr counts standard
  }
  if { [string match SDFH* $name] } {
    dict incr counts scan_flop
  } elseif { [string match DFF* $name] } {
    dict incr counts flop
  } elseif { [string match BUF* $name] || [string match HB* $name] } {
    dict incr counts buffer
  }
}
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]

puts $report "design $::env(DESIGN_NAME)"
puts $report [format "core %.3f x %.3f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $report [format "placed cells %d (%d logic, %d taps)" \
  [expr { [dict get $counts standard] + [dict get $counts tap] }] \
  [dict get $counts standard] [dict get $counts tap]]
puts $report [format "flops %d scan, %d plain; buffers %d; macros %d" \
  [dict get $counts scan_flop] [dict get $counts flop] [dict get $counts buffer] [dict get $counts macro]]
puts $report [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
puts $report [format "utilization %.1f%%" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

# Timing at the slow corner
puts $report [format "worst slack %.1f ps" [expr { [sta::worst_slack -max] }]]
puts $report [format "total negative slack %.1f ps" [expr { [sta::total_negative_slack -max] }]]
close $report

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded \
  > $::env(REPORTS_DIR)/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/3_place_electrical.txt

puts [exec cat $::env(REPORTS_DIR)/3_place_summary.txt]
