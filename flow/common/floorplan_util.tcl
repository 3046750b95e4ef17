# Floorplan helpers shared by the three levels

proc um_to_dbu { value } {
  return [ord::microns_to_dbu $value]
}

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

proc core_box { } {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}

proc die_box { } {
  set die [[ord::get_db_block] getDieArea]
  return [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
}

# Macros of one master, sorted by the first number in the name that follows the key word
proc macros_of { master_name { key "" } } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      set index 0
      if { $key ne "" } {
        regexp -nocase "${key}\\D*(\\d+)" [$inst getName] -> index
      }
      lappend found [list $index [$inst getName] $inst]
    }
  }
  if { [llength $found] == 0 } {
    utl::error FLW 901 "No instance of $master_name in the netlist."
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $found]] {
    lappend sorted [lindex $entry 2]
  }
  return $sorted
}

# Lower-left corner on the M4 pin grid, so the macro's pins land on tracks
proc place_sram { inst x y orient } {
  lassign [core_box] core_x1 core_y1 core_x2 core_y2
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set x [snap $x 0.054]
  set y [snap $y 0.048]
  if { $x < $core_x1 } { set x [expr { $x + 0.054 }] }
  if { $x + $width > $core_x2 } { set x [expr { $x - 0.054 }] }
  if { $y < $core_y1 } { set y [expr { $y + 0.048 }] }
  if { $y + $height > $core_y2 } { set y [expr { $y - 0.048 }] }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "Placed %-40s %-16s at (%8.3f, %8.3f) %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orient]
}

proc macro_box { inst } {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# The placer keeps logic out of a soft blockage, while repair and legalization
# may still put buffers there. We use it for the hold buffers at SRAM pin edges.
proc reserve_for_buffers { x1 y1 x2 y2 } {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [um_to_dbu $x1] [um_to_dbu $y1] [um_to_dbu $x2] [um_to_dbu $y2]]
  $blockage setSoft
}

# Ports of one bus, highest bit first
proc bus_bits { name } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if { $port eq $name } {
      lappend bits [list 0 $port]
    } elseif { [regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name } {
      lappend bits [list $index $port]
    }
  }
  if { [llength $bits] == 0 } {
    utl::error FLW 902 "No port named $name."
  }
  set names {}
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Bits from high down to low of one bus
proc bus_range { name high low } {
  set names {}
  for { set bit $high } { $bit >= $low } { incr bit -1 } {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spread ports evenly along one die edge between two coordinates, in the
# order given: west to east on south and north, south to north on west and east.
# On the south and north edges they are spread over the stretches that are clear
# of the grid's straps (PDN_STRAPS).
proc place_edge_pins { edge from to ports } {
  # Pins on the south and north edges stop 63 nm short of the M5 landing of the
  # grid's vias at the first row's rail (0.513 um), which a 0.5 um pin broke
  # the M5 end-to-end spacing of 40 nm to.
  if { $edge eq "south" || $edge eq "north" } {
    set layer M5
    set size {0.024 0.45}
  } else {
    set layer M4
    set size {0.5 0.024}
  }

  # Stretches clear of the straps
  # Those 63 nm fall short of the 72 nm that M5 must keep from metal wider than
  # 25 nm, such as the landings and the straps, so the pins keep 72 nm off the
  # x range of each pair of straps.
  set stretches [list [list $from $to]]
  if { $layer eq "M5" && [info exists ::env(PDN_STRAPS)] } {
    lassign $::env(PDN_STRAPS) width spacing pitch offset
    lassign [core_box] core_x1 core_y1 core_x2 core_y2
    set reach [expr { 0.072 + 0.012 }]
    set first [expr { $core_x1 + $offset - $width / 2.0 }]
    for { set x $first } { $x < $core_x2 } { set x [expr { $x + $pitch }] } {
      set x1 [expr { $x - $reach }]
      set x2 [expr { $x + 2 * $width + $spacing + $reach }]
      set clear {}
      foreach stretch $stretches {
        lassign $stretch a b
        if { min($b, $x1) - $a >= 0.096 } {
          lappend clear [list $a [expr { min($b, $x1) }]]
        }
        if { $b - max($a, $x2) >= 0.096 } {
          lappend clear [list [expr { max($a, $x2) }] $b]
        }
      }
      set stretches $clear
    }
  }

  lassign [die_box] die_x1 die_y1 die_x2 die_y2
  set count [llength $ports]
  set length 0.0
  foreach stretch $stretches {
    lassign $stretch a b
    set length [expr { $length + $b - $a }]
  }
  set step [expr { $length / double($count) }]
  if { $step < 0.096 } {
    utl::error FLW 903 "$count pins do not fit on the $edge edge between $from and $to."
  }
  set position [expr { $step / 2.0 }]
  foreach port $ports {
    set rest $position
    foreach stretch $stretches {
      lassign $stretch a b
      if { $rest <= $b - $a } {
        break
      }
      set rest [expr { $rest - ($b - $a) }]
    }
    set along [expr { 0.012 + [snap [expr { $a + $rest - 0.012 }] 0.048] }]
    if { $along < $a } { set along [expr { $along + 0.048 }] }
    if { $along > $b } { set along [expr { $along - 0.048 }] }
    switch $edge {
      south { set location [list $along $die_y1] }
      north { set location [list $along $die_y2] }
      west { set location [list $die_x1 $along] }
      east { set location [list $die_x2 $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr { $position + $step }]
  }
}

proc check_pins_placed { } {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED" } {
      lappend missing [$bterm getName]
    }
  }
  if { [llength $missing] > 0 } {
    utl::error FLW 904 "Ports without a pin: [lrange $missing 0 9]"
  }
}
