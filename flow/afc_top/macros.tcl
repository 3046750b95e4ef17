# Top floorplan: the four slices as full-width strips stacked from the south,
# u_slice0 lowest, and the loop partition at the east end over their full
# height. Channels of at most 10 um stay west, south and between the slices
# and the loop, and 4 um between strips for clock branches and pin access.

source $::env(FLOW_DIR)/common/floorplan_util.tcl

lassign [die_box] die_x1 die_y1 die_x2 die_y2
set channel 10.0
set strip_gap 4.0

# Partition offsets stay on the 0.048 um grid of M4 and M5 so their pins meet
# the top's tracks, and round down so no channel grows past its width.
proc grid_floor { value } {
  return [expr { floor($value / 0.048 + 1e-6) * 0.048 }]
}

proc place_partition { inst x y } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  puts [format "Placed %-10s at (%8.3f, %8.3f)" [$inst getName] $x $y]
}

set slices [macros_of afc_slice slice]
if { [llength $slices] != 4 } {
  utl::error FLW 940 "Expected four slices, found [llength $slices]."
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

set x [grid_floor [expr { $die_x1 + $channel }]]
set y [grid_floor [expr { $die_y1 + $channel }]]
set step [grid_floor [expr { $slice_height + $strip_gap }]]
foreach slice $slices {
  place_partition $slice $x $y
  set y [expr { $y + $step }]
}

set loop [macros_of afc_loop]
set loop_x [grid_floor [expr { $x + $slice_width + $channel }]]
place_partition $loop $loop_x [grid_floor [expr { $die_y1 + $channel }]]
