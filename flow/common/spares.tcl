# Spare clusters for the metal-only B stepping
#
# Each cluster is a NAND2, NOR2, XOR2, inverter, a MUX2 built from an AO22x1
# and its own select inverter, and a scan flop, abutted in one row next to a
# tie cell that holds every input low. The clusters stand on the grid that
# SPARE_GRID gives, one rectangle and its column and row counts at a time
# (x1 y1 x2 y2 columns rows, in um), and each goes to the free row space
# nearest its grid point. They are fixed before global placement, so the
# placer works around them and repair never touches them.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set flavor $::env(SPARE_FLAVOR)
set cluster {
  tie       TIELOx1
  nand2     NAND2x1
  nor2      NOR2x1
  xor2      XOR2x1
  inv       INVx1
  mux2_inv  INVx1
  mux2_ao22 AO22x1
  flop      SDFHx1
}
set cluster_width 0
foreach { kind cell } $cluster {
  set master [$db findMaster ${cell}_ASAP7_75t_$flavor]
  if { $master eq "NULL" } {
    utl::error FLW 970 "No master ${cell}_ASAP7_75t_$flavor for spare $kind."
  }
  dict set masters $kind $master
  incr cluster_width [$master getWidth]
}

set clock_port [$block findBTerm $::env(SPARE_CLOCK)]
if { $clock_port eq "NULL" || [$clock_port getNet] eq "NULL" } {
  utl::error FLW 971 "No clock net on port $::env(SPARE_CLOCK) for the spare flops."
}
set clock_net [$clock_port getNet]

# Occupied spans of each row: placed instances and every blockage
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set occupied [dict create]
proc occupy { y1 y2 x1 x2 } {
  upvar 1 occupied occupied rows rows
  foreach row $rows {
    lassign $row row_y1 row_y2
    if { $y1 < $row_y2 && $y2 > $row_y1 } {
      dict lappend occupied $row_y1 [list $x1 $x2]
    }
  }
}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    set box [$inst getBBox]
    occupy [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}
# Soft blockages hold room for buffers beside SRAM pins in the partitions.
# At the top they only keep the placer out of channels that need no logic,
# and spares may stand there.
set allow_soft [expr { [info exists ::env(SPARE_IN_SOFT_BLOCKAGES)] && $::env(SPARE_IN_SOFT_BLOCKAGES) }]
foreach blockage [$block getBlockages] {
  if { $allow_soft && [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  occupy [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

# Regions belong to their groups' cells
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    occupy [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}

# Nearest free span for one cluster: rows by distance from the target, and
# in each row the site-aligned start closest to the target that overlaps nothing
proc free_spot { target_x target_y width } {
  upvar 1 occupied occupied rows rows
  set best ""
  set best_cost 0
  foreach row $rows {
    lassign $row y1 y2 x1 x2 site orient
    set dy [expr { abs(($y1 + $y2) / 2 - $target_y) }]
    if { $best ne "" && $dy >= $best_cost } {
      continue
    }
    set spans [lsort -integer -index 0 [expr { [dict exists $occupied $y1] ? [dict get $occupied $y1] : {} }]]
    set free_start $x1
    foreach span [concat $spans [list [list $x2 $x2]]] {
      lassign $span busy_start busy_end
      set start [expr { $x1 + (($free_start - $x1 + $site - 1) / $site) * $site }]
      set end [expr { min($busy_start, $x2) }]
      if { $end - $start >= $width } {
        set x [expr { $target_x - $width / 2 }]
        set x [expr { max($start, min($x, $end - $width)) }]
        set x [expr { $x1 + (($x - $x1) / $site) * $site }]
        if { $x < $start } {
          incr x $site
        }
        if { $x + $width <= $end } {
          set cost [expr { $dy + abs($x + $width / 2 - $target_x) }]
          if { $best eq "" || $cost < $best_cost } {
            set best [list $x $y1 $orient]
            set best_cost $cost
          }
        }
      }
      set free_start [expr { max($free_start, $busy_end) }]
    }
  }
  return $best
}

proc connect_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 972 "[$inst getName] has no pin $pin."
  }
  $iterm connect $net
}

# Clusters
set count 0
set farthest 0
foreach { x1 y1 x2 y2 columns grid_rows } $::env(SPARE_GRID) {
  for { set row_index 0 } { $row_index < $grid_rows } { incr row_index } {
    for { set column 0 } { $column < $columns } { incr column } {
      set target_x [expr { round((($x1 + ($column + 0.5) * ($x2 - $x1) / $columns)) * $dbu) }]
      set target_y [expr { round((($y1 + ($row_index + 0.5) * ($y2 - $y1) / $grid_rows)) * $dbu) }]
      set spot [free_spot $target_x $target_y $cluster_width]
      if { $spot eq "" } {
        utl::error FLW 973 "No room for spare cluster $count near ($target_x, $target_y)."
      }
      lassign $spot x y orient
      set moved [expr { abs($x + $cluster_width / 2 - $target_x) + abs($y - $target_y) }]
      set farthest [expr { max($farthest, $moved) }]

      set protected {}
      set tie_net [odb::dbNet_create $block spare_${count}_low]
      set select_net [odb::dbNet_create $block spare_${count}_select_n]
      foreach { kind cell } $cluster {
        set master [dict get $masters $kind]
        set inst [odb::dbInst_create $block $master spare_${count}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if { $kind ne "flop" } {
          lappend protected $inst
        }
        incr x [$master getWidth]
        foreach mterm [$master getMTerms] {
          set pin [$mterm getName]
          if { [$mterm getSigType] in {POWER GROUND} } {
            continue
          }
          set direction [$mterm getIoType]
          if { $kind eq "tie" && $direction eq "OUTPUT" } {
            connect_pin $inst $pin $tie_net
          } elseif { $kind eq "mux2_inv" && $direction eq "OUTPUT" } {
            connect_pin $inst $pin $select_net
          } elseif { $kind eq "mux2_ao22" && $pin eq "B1" } {
            connect_pin $inst $pin $select_net
          } elseif { $kind eq "flop" && $pin eq "CLK" } {
            connect_pin $inst $pin $clock_net
          } elseif { $direction eq "INPUT" } {
            connect_pin $inst $pin $tie_net
          }
        }
      }
      occupy $y [expr { $y + 1 }] [lindex $spot 0] $x

      # Repair and buffering leave them alone, once connected. The flop stays
      # free, so that the tree builder can move its clock pin to a leaf.
      foreach inst $protected {
        $inst setDoNotTouch 1
      }
      $tie_net setDoNotTouch 1
      $select_net setDoNotTouch 1
      incr count
    }
  }
}

global_connect
utl::info FLW 974 [format "%d spare clusters placed, each at most %.2f um from its grid point." \
  $count [expr { double($farthest) / $dbu }]]
