# Stitch the scan chains by location

set block [ord::get_db_block]

# A first placement when pins were placed with the floorplan and the flow skipped it
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

proc flop_location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Bands across the chain's direction of travel, walked out and back so that
# the chain starts and ends on the side where its ports are. Along y (east
# mode) bands are stacked from the south and walked west to east first; along
# x (north mode) they are taken from the east and walked south to north first.
proc snake_order { flops band_count axis } {
  set entries {}
  foreach inst $flops {
    lassign [flop_location $inst] x y
    lappend entries [list $x $y $inst]
  }
  if { $axis eq "y" } {
    set across 1
    set along 0
    set entries [lsort -integer -index 1 $entries]
  } else {
    set across 0
    set along 1
    set entries [lsort -integer -decreasing -index 0 $entries]
  }
  set per_band [expr { int(ceil([llength $entries] / double($band_count))) }]
  set ordered {}
  for { set band 0 } { $band < $band_count } { incr band } {
    set members [lrange $entries [expr { $band * $per_band }] [expr { ($band + 1) * $per_band - 1 }]]
    if { $band % 2 == 0 } {
      set members [lsort -integer -index $along $members]
    } else {
      set members [lsort -integer -decreasing -index $along $members]
    }
    foreach entry $members {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

proc port_net { block port_name } {
  set bterm [$block findBTerm $port_name]
  if { $bterm eq "NULL" } {
    utl::error FLW 920 "The design has no port $port_name."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# SCAN_CHAINS holds clock:index pairs. Chain index runs from scan_in[index]
# to scan_out[index] and takes only flops of its clock.
set chains_of_clock [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock index
  dict lappend chains_of_clock $clock $index
}

# East mode suits a wide block with its scan ports on the west edge, north
# mode a tall one with them at the south end of an edge.
set band_height [expr { [info exists ::env(SCAN_BAND_HEIGHT)] ? $::env(SCAN_BAND_HEIGHT) : 10.0 }]
set direction [expr { [info exists ::env(SCAN_DIRECTION)] ? $::env(SCAN_DIRECTION) : "east" }]
if { $direction eq "east" } {
  set split_index 1
} elseif { $direction eq "north" } {
  set split_index 0
} else {
  utl::error FLW 924 "SCAN_DIRECTION must be east or north, not $direction."
}

dict for { clock indexes } $chains_of_clock {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if { [string match spare_* [$inst getName]] } {
      continue
    }
    if { [$inst findITerm SI] ne "NULL" } {
      lappend flops $inst
    }
  }
  if { [llength $flops] == 0 } {
    utl::error FLW 921 "No scan flops on clock $clock."
  }

  # Split into equal chains by height (east mode) or by x (north mode), each
  # going out and back in bands so it starts and ends near its ports
  set entries {}
  foreach inst $flops {
    lappend entries [list [lindex [flop_location $inst] $split_index] $inst]
  }
  set entries [lsort -integer -index 0 $entries]
  set chain_count [llength $indexes]
  set per_chain [expr { int(ceil([llength $entries] / double($chain_count))) }]

  set chain 0
  foreach index $indexes {
    set members {}
    foreach entry [lrange $entries [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]] {
      lappend members [lindex $entry 1]
    }
    set low [lindex [flop_location [lindex $members 0]] $split_index]
    set high [lindex [flop_location [lindex $members end]] $split_index]
    set span [ord::dbu_to_microns [expr { $high - $low }]]
    set bands [expr { max(2, 2 * int(round($span / $band_height / 2.0))) }]
    set ordered [snake_order $members $bands [lindex {x y} $split_index]]

    # scan_in, through every flop, to scan_out
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $ordered {
      # Registers kept unread for the B stepping are dont_touch, and their
      # output may have no net yet
      set protected [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set scan_input [$inst findITerm SI]
      if { [$scan_input getNet] ne "NULL" } {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set output [$inst findITerm QN]
      if { [$output getNet] eq "NULL" } {
        regsub -all {[^A-Za-z0-9_]+} [$inst getName] _ base
        $output connect [odb::dbNet_create $block scan_${base}_qn]
      }
      set previous [$output getNet]
      $inst setDoNotTouch $protected
    }

    # The RTL ties the scan outputs low: drop the tie and drive the port from the chain
    set output [$block findBTerm "scan_out\[$index\]"]
    if { $output eq "NULL" } {
      utl::error FLW 922 "The design has no port scan_out\[$index\]."
    }
    set old_net [$output getNet]
    if { $old_net ne "NULL" } {
      $output disconnect
      if { [llength [$old_net getBTerms]] == 0 } {
        set loads 0
        foreach iterm [$old_net getITerms] {
          if { [$iterm isInputSignal] } {
            incr loads
          }
        }
        if { $loads == 0 } {
          foreach iterm [$old_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $old_net
        }
      }
    }
    $output connect $previous
    utl::info FLW 923 "Scan chain $index on $clock: [llength $ordered] flops in $bands bands."
    incr chain
  }
}
