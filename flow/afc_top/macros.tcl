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

# Boundary registers
# The placer weighs a register's input and output wires alike, and timing
# does not steer it here, so the chip output registers settled halfway between
# the slices' pins and the chip pins, the broadcast copies halfway between
# the first stage and the slices, and every long wire between them got
# repeaters. Each group is kept in a region beside the pins that it serves,
# together with the inverter that synthesis put on its input or output.
# The placer keeps other cells out of the regions too, so each takes only
# part of its channel and leaves the rest to the wires along it and their
# repeaters.
proc with_inverters { inst } {
  set members [list $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if { [$other getInst] ne $inst } {
        lappend others [$other getInst]
      }
    }
    if { [llength $others] == 1 && [llength [$net getBTerms]] == 0 } {
      set neighbour [lindex $others 0]
      if { [string match INV* [[$neighbour getMaster] getName]] } {
        lappend members $neighbour
      }
    }
  }
  return $members
}

# Registers are named by bus and bit, as in chip_out_data[5]$_DFF_P_
proc boundary_group { name box registers } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [um_to_dbu $x1] [um_to_dbu $y1] [um_to_dbu $x2] [um_to_dbu $y2]
  set group [odb::dbGroup_create $region $name]
  set wanted [dict create]
  foreach register $registers {
    dict set wanted $register 1
  }
  set count 0
  foreach inst [$block getInsts] {
    if { ![regexp {^([A-Za-z_]+)\\?\[(\d+)\\?\]\$} [$inst getName] -> bus bit] } {
      continue
    }
    if { ![dict exists $wanted "$bus\[$bit\]"] } {
      continue
    }
    foreach member [with_inverters $inst] {
      if { [$member getGroup] eq "NULL" } {
        $group addInst $member
        incr count
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 941 "No cells for the group $name."
  }
  puts [format "Group %-14s %4d cells in (%.2f %.2f) (%.2f %.2f)" $name $count $x1 $y1 $x2 $y2]
}

lassign [core_box] core_x1 core_y1 core_x2 core_y2
set slice_x [grid_floor [expr { $die_x1 + $channel }]]
set slice_y [grid_floor [expr { $die_y1 + $channel }]]
set lane_width [expr { $slice_width / 4.0 }]

# Chip output registers of lane l, outputs 4l to 4l+3, in the southern half
# of the south channel under the lane, where their pins are
for { set lane 0 } { $lane < 4 } { incr lane } {
  set registers {}
  for { set output [expr { 4 * $lane }] } { $output < 4 * $lane + 4 } { incr output } {
    lappend registers "chip_out_valid\[$output\]"
    for { set bit 0 } { $bit < 30 } { incr bit } {
      lappend registers "chip_out_data\[[expr { 30 * $output + $bit }]\]"
    }
  }
  set x1 [expr { $slice_x + $lane * $lane_width }]
  boundary_group chip_lane$lane [list $x1 $core_y1 [expr { $x1 + $lane_width }] [expr { $slice_y / 2.0 }]] $registers
}

# Broadcast copies and the frequency update valid of slice s, in the western
# half of the channel beside its east edge, where its sample pins are
for { set slice 0 } { $slice < 4 } { incr slice } {
  set registers [list "slice_smp_valid\[$slice\]" "frq_valid\[$slice\]"]
  for { set bit 0 } { $bit < 64 } { incr bit } {
    lappend registers "slice_smp_data\[[expr { 64 * $slice + $bit }]\]"
  }
  set y1 [expr { $slice_y + $slice * $step }]
  set x1 [expr { $slice_x + $slice_width + 1.0 }]
  boundary_group broadcast$slice [list $x1 $y1 [expr { ($x1 + $loop_x - 1.0) / 2.0 }] \
    [expr { $y1 + $slice_height }]] $registers
}
