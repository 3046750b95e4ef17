# Loop macros: two columns of two 256x128 SRAMs against the west and east
# core edges, pins facing the read-modify-write spine between them. The
# columns stand against the north edge and leave the south end to the port
# logic. The state SRAM sits low in the east column, nearest the output.

source $::env(FLOW_DIR)/common/floorplan_util.tcl

lassign [core_box] core_x1 core_y1 core_x2 core_y2
set buffer_room 4.0

set state {}
set symbols {}
foreach sram [macros_of fakeram_256x128 sym] {
  if { [regexp -nocase state [$sram getName]] } {
    lappend state $sram
  } else {
    lappend symbols $sram
  }
}
if { [llength $state] != 1 || [llength $symbols] != 3 } {
  utl::error FLW 931 "Expected three symbol SRAMs and one state SRAM."
}
lassign $symbols symbol0 symbol1 symbol2

# Upper SRAM against the north edge, lower one just below it
# The lower SRAM's clock and write-enable pins sit 0.4 um under its top edge,
# and a wire to them spaced too close to the upper SRAM where the two abutted,
# so we leave 2 um between them.
proc place_column { upper lower x orient } {
  lassign [core_box] core_x1 core_y1 core_x2 core_y2
  place_sram $upper $x [expr { $core_y2 - 84.0 }] $orient
  set upper_y [lindex [macro_box $upper] 1]
  place_sram $lower $x [expr { $upper_y - 2.0 - 84.0 }] $orient
  return [lindex [macro_box $lower] 1]
}

# West column, pins east
set column_y [place_column $symbol1 $symbol0 $core_x1 MY]
set room_x [expr { $core_x1 + 16.72 + 2.0 }]
reserve_for_buffers $room_x $column_y [expr { $room_x + $buffer_room }] $core_y2

# East column, pins west
set column_y [place_column $symbol2 [lindex $state 0] [expr { $core_x2 - 16.72 }] R0]
set room_x [expr { $core_x2 - 16.72 - 2.0 }]
reserve_for_buffers [expr { $room_x - $buffer_room }] $column_y $room_x $core_y2
