# Top pins: the finger bank's streams on the south edge, chips under their
# lanes, pilots under the loop's spine, samples east of them. Ring, clocks,
# resets and scan on the west edge, north to south.

source $::env(FLOW_DIR)/common/floorplan_util.tcl

lassign [die_box] die_x1 die_y1 die_x2 die_y2

# Partitions are placed by the macro step later, so their places are worked
# out here the same way.
proc grid_floor { value } {
  return [expr { floor($value / 0.048 + 1e-6) * 0.048 }]
}
set slice_master [[lindex [macros_of afc_slice slice] 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_x [grid_floor [expr { $die_x1 + 10.0 }]]
set loop_x [grid_floor [expr { $slice_x + $slice_width + 10.0 }]]

# Chip groups 4l to 4l+3 under lane l
set lane_width [expr { $slice_width / 4.0 }]
for { set lane 0 } { $lane < 4 } { incr lane } {
  set ports {}
  for { set group [expr { 4 * $lane }] } { $group < 4 * $lane + 4 } { incr group } {
    lappend ports "chip_valid\[$group\]"
    lappend ports {*}[bus_range chip_data [expr { 34 * $group + 33 }] [expr { 34 * $group }]]
  }
  set from [expr { $slice_x + $lane * $lane_width + 1.0 }]
  place_edge_pins south $from [expr { $from + $lane_width - 2.0 }] $ports
}

# Pilots under the loop's spine, then samples
set ports [concat pilot_valid [bus_bits pilot_data] smp_valid [bus_bits smp_data]]
place_edge_pins south [expr { $loop_x + 19.0 }] [expr { $die_x2 - 1.0 }] $ports

# Ring, clocks, resets and scan, south to north
# The loop's chains reach the west edge along the south channel, so their pins
# come first, inside that channel. The slices' chains follow.
set ports {}
foreach index {9 8} {
  lappend ports "scan_out\[$index\]"
}
foreach index {9 8} {
  lappend ports "scan_in\[$index\]"
}
foreach index {0 1 2 3 4 5 6 7 10 11} {
  lappend ports "scan_out\[$index\]"
}
foreach index {0 1 2 3 4 5 6 7 10 11} {
  lappend ports "scan_in\[$index\]"
}
lappend ports test_mode scan_en ring_rst_n core_rst_n ring_clk core_clk
lappend ports {*}[lreverse [bus_bits ring_out_data]] ring_out_valid
lappend ports {*}[lreverse [bus_bits ring_in_data]] ring_in_valid
place_edge_pins west [expr { $die_y1 + 1.0 }] [expr { $die_y2 - 1.0 }] $ports

check_pins_placed
