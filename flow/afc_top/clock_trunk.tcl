# core_clk from the port to the partitions' clock pins
# The slices' pins sit on their south edges, the loop's on its south edge.
# Buffers stand in the gaps under slices 1 and 2, at the x of the slices'
# pins, and in the channel beside the loop. Positions follow the placed
# partitions and the port, so they move with the outline.

source $::env(FLOW_DIR)/common/floorplan_util.tcl

proc box_center { box } {
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# Row just under a partition's south edge, in its gap
proc gap_row { inst } {
  lassign [core_box] core_x1 core_y1 core_x2 core_y2
  set y [expr { [lindex [macro_box $inst] 1] - 1.8 }]
  return [expr { $core_y1 + floor(($y - $core_y1) / 0.27 + 1e-6) * 0.27 }]
}

set slices [lsort -command { apply {{a b} {
  expr { [lindex [macro_box $a] 1] < [lindex [macro_box $b] 1] ? -1 : 1 }
}} } [macros_of afc_slice slice]]
set loop [macros_of afc_loop]
lassign [box_center [[[lindex $slices 0] findITerm core_clk] getBBox]] slice_pin_x
set port_box [[lindex [[[ord::get_db_block] findBTerm core_clk] getBPins] 0] getBBox]
lassign [box_center $port_box] port_x port_y

# Channel between the slices and the loop
set slice_x2 [lindex [macro_box [lindex $slices 0]] 2]
lassign [macro_box $loop] loop_x1 loop_y1
set channel_x [expr { ($slice_x2 + $loop_x1) / 2.0 }]

set south_y [gap_row [lindex $slices 1]]
set north_y [gap_row [lindex $slices 2]]
lassign [core_box] core_x1 core_y1
set loop_y [expr { $core_y1 + ceil(($loop_y1 + 2.4 - $core_y1) / 0.27 - 1e-6) * 0.27 }]

build_clock_trunk core_clk [list \
  [list root port [expr { $port_x + 1.0 }] $port_y] \
  [list west root [expr { $slice_pin_x - 60.0 }] $south_y] \
  [list slices_south west $slice_pin_x $south_y] \
  [list slices_north west $slice_pin_x $north_y] \
  [list channel west [expr { ($slice_pin_x + $channel_x) / 2.0 }] $south_y] \
  [list loop channel $channel_x $loop_y]] \
  [list \
    [list [[lindex $slices 0] getName] slices_south] \
    [list [[lindex $slices 1] getName] slices_south] \
    [list [[lindex $slices 2] getName] slices_north] \
    [list [[lindex $slices 3] getName] slices_north] \
    [list [$loop getName] loop]]
