# Slice macros: one chip buffer at the west side of each lane column, lanes 0
# to 3 west to east, pins facing east into the lane logic. The frequency and
# base SRAMs stand at the centre, pins facing west.

source $::env(FLOW_DIR)/common/floorplan_util.tcl

lassign [core_box] core_x1 core_y1 core_x2 core_y2
set lane_width [expr { ($core_x2 - $core_x1) / 4.0 }]
set core_middle [expr { ($core_y1 + $core_y2) / 2.0 }]

# Chip buffers
# The 18 um west of each buffer keeps rows wide enough to get taps.
set lane_offset 18.0
set buffer_room 4.0
set lane 0
foreach sram [macros_of fakeram_256x64 lane] {
  set x [expr { $core_x1 + $lane * $lane_width + $lane_offset }]
  set y [expr { $core_middle - 21.0 }]
  place_sram $sram $x $y MY
  lassign [macro_box $sram] x1 y1 x2 y2
  reserve_for_buffers [expr { $x2 + 2.0 }] $y1 [expr { $x2 + 2.0 + $buffer_room }] $y2
  incr lane
}
if { $lane != 4 } {
  utl::error FLW 930 "Expected four chip buffers, found $lane."
}

# Frequency and base SRAMs, stacked at the centre just west of lane 2's buffer
set shared [macros_of fakeram7_64x28]
set east_edge [expr { $core_x1 + 2 * $lane_width + $lane_offset - 4.0 }]
set y [expr { $core_middle + 1.0 }]
foreach sram $shared {
  set x [expr { $east_edge - 14.63 }]
  place_sram $sram $x $y R0
  lassign [macro_box $sram] x1 y1 x2 y2
  reserve_for_buffers [expr { $x1 - 2.0 - $buffer_room }] $y1 [expr { $x1 - 2.0 }] $y2
  set y [expr { $y - 8.0 }]
}
