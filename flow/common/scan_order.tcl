# Scan chains in the order of the clock tree
#
# The chains are stitched by location after the first placement, before the
# tree exists, so consecutive flops often sit on different leaves of the tree.
# The skew between two leaves, and the derates on the part of the tree that
# the two clock paths do not share, then fall on the scan input, which has no
# logic in front of it, and hold repair pads it. Once the tree stands, the
# chains are stitched again: each clock's flops are shared out by location in
# equal numbers as before, since placement has moved them since the first
# stitch, each chain keeps its ports' ends, and its flops are put in order
# leaf by leaf, so that consecutive flops share a leaf wherever the placement
# allows. The leaves follow the chain's bands out and back as the flops did
# before, so each chain still starts and ends on the side where its ports are.
#
# Sourced by cts_post.tcl, which calls scan_order::run.

namespace eval scan_order {
  variable block
  variable scan_masters {^SDFH}

  proc center { object } {
    set box [$object getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }

  proc is_scan_flop { inst } {
    variable scan_masters
    return [expr { [regexp $scan_masters [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] }]
  }

  proc is_repeater { inst } {
    set master [$inst getMaster]
    return [expr { [regexp {^(BUF|INV|CKINV|HB)} [$master getName]] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL" }]
  }

  proc output_of { inst } {
    return [[$inst findITerm Y] getNet]
  }

  # Scan inputs reached from a net through repeaters only
  proc scan_loads { net } {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while { [llength $queue] > 0 } {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst] } {
          lappend found $iterm
        } elseif { [is_repeater $inst] && [[$iterm getMTerm] getName] eq "A" } {
          lappend queue [output_of $inst]
        }
      }
    }
    return $found
  }

  # Whether a net is the given one or is driven from it through repeaters
  proc repeats_from { net source } {
    for { set depth 0 } { $depth < 16 } { incr depth } {
      if { $net eq $source } {
        return 1
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
      }
      if { $driver eq "" || ![is_repeater $driver] } {
        return 0
      }
      set net [[$driver findITerm A] getNet]
    }
    return 0
  }

  # The chain from its scan_in port: the net its first flop's scan input hangs
  # on, its flops in order, and the pin that its last flop's output drives
  # toward scan_out
  proc walk { index } {
    variable block
    set port [$block findBTerm "scan_in\[$index\]"]
    if { $port eq "NULL" || [$port getNet] eq "NULL" } {
      utl::error FLW 970 "Chain $index has no scan_in net."
    }
    set net [$port getNet]
    # The head: follow the port's repeaters to the net with the first scan input
    set head $net
    for { set depth 0 } { $depth < 16 } { incr depth } {
      set direct 0
      set next ""
      foreach iterm [$head getITerms] {
        if { ![$iterm isInputSignal] } { continue }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst] } {
          set direct 1
        } elseif { [is_repeater $inst] } {
          set next [output_of $inst]
        }
      }
      if { $direct || $next eq "" } { break }
      set head $next
    }
    set flops {}
    set seen [dict create]
    set loads [scan_loads $net]
    while { [llength $loads] > 0 } {
      if { [llength $loads] > 1 } {
        utl::error FLW 971 "Chain $index forks after [llength $flops] flops."
      }
      set inst [[lindex $loads 0] getInst]
      if { [dict exists $seen [$inst getName]] } {
        utl::error FLW 972 "Chain $index loops at [$inst getName]."
      }
      dict set seen [$inst getName] 1
      lappend flops $inst
      set loads [scan_loads [[$inst findITerm QN] getNet]]
    }
    # The tail: scan_out's port, or the input of the repeaters in front of it
    # that serve it alone. Where a net on the way back also has other loads,
    # those are the last flop's functional ones: the walk stops there and the
    # repeaters behind it stay as they are.
    set out [$block findBTerm "scan_out\[$index\]"]
    if { $out eq "NULL" || [$out getNet] eq "NULL" } {
      utl::error FLW 973 "Chain $index has no scan_out net."
    }
    set last_net [[[lindex $flops end] findITerm QN] getNet]
    set tail [list bterm $out]
    set net [$out getNet]
    for { set depth 0 } { $depth < 16 && $net ne $last_net } { incr depth } {
      set sinks [llength [$net getBTerms]]
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          incr sinks
        } elseif { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $sinks > 1 } {
        break
      }
      if { $driver eq "" || ![is_repeater $driver] } {
        utl::error FLW 974 "Chain $index: scan_out is not driven from its last flop through repeaters."
      }
      set tail [list iterm [$driver findITerm A]]
      set net [$driver findITerm A]
      set net [$net getNet]
    }
    if { ![repeats_from $net $last_net] } {
      utl::error FLW 974 "Chain $index: scan_out is not driven from its last flop through repeaters."
    }
    return [list $head $flops $tail]
  }

  # The clock net above a clock cell's output: through a buffer's input, a
  # clock gate's clock input
  proc parent_net { net } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        foreach pin {A CLK} {
          set input [$inst findITerm $pin]
          if { $input ne "NULL" && [$input getNet] ne "NULL" } {
            return [$input getNet]
          }
        }
      }
    }
    return ""
  }

  # Flops of one group in order along the band's direction
  proc along { flops axis forward } {
    set entries {}
    foreach inst $flops {
      lassign [center $inst] x y
      lappend entries [list [expr { $axis eq "y" ? $x : $y }] $inst]
    }
    set entries [lsort -integer -index 0 [expr { $forward ? "-increasing" : "-decreasing" }] $entries]
    return [lmap entry $entries { lindex $entry 1 }]
  }

  # Groups (name -> flops) in band order: bands across the chain's direction
  # of travel, walked out and back; each group goes to the band of its centre.
  # Returns {name forward} pairs.
  proc snake { groups bands axis low high } {
    set rows {}
    dict for { name flops } $groups {
      set sum_x 0
      set sum_y 0
      foreach inst $flops {
        lassign [center $inst] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
      set n [llength $flops]
      set cx [expr { $sum_x / $n }]
      set cy [expr { $sum_y / $n }]
      # along and across the direction of travel
      if { $axis eq "y" } {
        set a $cx
        set c $cy
      } else {
        set a $cy
        set c [expr { -$cx }]
      }
      set band [expr { $high > $low ? int(($c - $low) * $bands / double($high - $low)) : 0 }]
      set band [expr { min($bands - 1, max(0, $band)) }]
      lappend rows [list $band $a $name]
    }
    set ordered {}
    for { set band 0 } { $band < $bands } { incr band } {
      set members [lsearch -all -inline -index 0 -integer $rows $band]
      set forward [expr { $band % 2 == 0 }]
      set members [lsort -real -index 1 [expr { $forward ? "-increasing" : "-decreasing" }] $members]
      foreach row $members {
        lappend ordered [list [lindex $row 2] $forward]
      }
    }
    return $ordered
  }

  # New order of one chain's flops: its leaves in band order, by the centre
  # of each leaf's flops in the chain, and the flops of a leaf along the band.
  # Ordering by the branch above the leaf first was tried (trial hold-3): a
  # branch of the tree spans up to a quarter of the slice, and the chain then
  # ended mid-die, 300 um from its port.
  proc tree_order { flops axis band_height } {
    set across_values {}
    foreach inst $flops {
      lassign [center $inst] x y
      lappend across_values [expr { $axis eq "y" ? $y : -$x }]
    }
    set low [tcl::mathfunc::min {*}$across_values]
    set high [expr { [tcl::mathfunc::max {*}$across_values] + 1 }]
    set span [ord::dbu_to_microns [expr { $high - $low }]]
    set bands [expr { max(2, 2 * int(round($span / $band_height / 2.0))) }]

    set leaves [dict create]
    foreach inst $flops {
      set leaf [[$inst findITerm CLK] getNet]
      if { $leaf eq "NULL" } {
        utl::error FLW 975 "[$inst getName] has no clock net."
      }
      dict lappend leaves [$leaf getName] $inst
    }
    set ordered {}
    foreach pair [snake $leaves $bands $axis $low $high] {
      lassign $pair leaf_name forward
      lappend ordered {*}[along [dict get $leaves $leaf_name] $axis $forward]
    }
    if { [llength $ordered] != [llength $flops] } {
      utl::error FLW 976 "Ordering lost flops: [llength $ordered] of [llength $flops]."
    }
    return [list $ordered $bands]
  }

  # Stitch: each scan input onto the previous flop's output, the tail onto the last
  proc stitch { head ordered tail } {
    variable block
    set previous $head
    foreach inst $ordered {
      set protected [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set scan_input [$inst findITerm SI]
      if { [$scan_input getNet] ne "NULL" } {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      $inst setDoNotTouch $protected
    }
    lassign $tail kind object
    if { [$object getNet] ne $previous } {
      # A port buffer in front of scan_out is dont_touch
      set owner [expr { $kind eq "iterm" ? [$object getInst] : "" }]
      set protected [expr { $owner ne "" && [$owner isDoNotTouch] }]
      if { $protected } {
        $owner setDoNotTouch 0
      }
      $object disconnect
      $object connect $previous
      if { $protected } {
        $owner setDoNotTouch 1
      }
    }
  }

  # Repeaters left driving nothing, and their nets
  proc remove_idle_repeaters {} {
    variable block
    set removed 0
    set again 1
    while { $again } {
      set again 0
      foreach inst [$block getInsts] {
        if { ![is_repeater $inst] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]] } {
          continue
        }
        set net [output_of $inst]
        if { $net ne "NULL" && ([llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK") } {
          continue
        }
        set loads 0
        if { $net ne "NULL" } {
          foreach iterm [$net getITerms] {
            if { [$iterm isInputSignal] } { incr loads }
          }
        }
        if { $loads == 0 } {
          odb::dbInst_destroy $inst
          if { $net ne "NULL" } {
            odb::dbNet_destroy $net
          }
          incr removed
          set again 1
        }
      }
    }
    return $removed
  }

  # The timer's pin of a flop
  proc sta_pin { inst pin } {
    variable sta_cells
    return [[dict get $sta_cells [$inst getName]] find_pin $pin]
  }

  proc map_cells {} {
    variable sta_cells
    set sta_cells [dict create]
    foreach cell [all_registers -edge_triggered] {
      dict set sta_cells [[sta::sta_to_db_inst $cell] getName] $cell
    }
  }

  # Links of every chain: shared leaf and branch, launch-to-capture skew at the
  # early clock arrival, and the hold slack at the scan input with scan_en held
  # at 1, over the flow's corners
  proc report { chains file title } {
    set stream [open $file w]
    puts $stream "# $title"
    puts $stream "# chain link launch capture same_leaf same_branch skew_ps hold_slack_ps"
    set links 0
    set same_leaf 0
    set same_branch 0
    set bins [dict create below_0 0 0_to_5 0 5_to_15 0 15_up 0]
    set slack_sum 0.0
    set skews {}
    foreach chain $chains {
      lassign $chain index flops
      set previous ""
      set link 0
      foreach inst $flops {
        if { $previous ne "" } {
          incr link
          incr links
          set launch_leaf [[$previous findITerm CLK] getNet]
          set capture_leaf [[$inst findITerm CLK] getNet]
          set leaf [expr { $launch_leaf eq $capture_leaf }]
          set branch [expr { $leaf || ([parent_net $launch_leaf] ne "" && [parent_net $launch_leaf] eq [parent_net $capture_leaf]) }]
          incr same_leaf $leaf
          incr same_branch $branch
          set launch_arrival [get_property [sta_pin $previous CLK] arrival_min_rise]
          set capture_arrival [get_property [sta_pin $inst CLK] arrival_min_rise]
          set skew [expr { $capture_arrival - $launch_arrival }]
          set slack [get_property [sta_pin $inst SI] slack_min]
          lappend skews $skew
          set slack_sum [expr { $slack_sum + $slack }]
          if { $slack < 0 } {
            dict incr bins below_0
          } elseif { $slack < 5 } {
            dict incr bins 0_to_5
          } elseif { $slack < 15 } {
            dict incr bins 5_to_15
          } else {
            dict incr bins 15_up
          }
          puts $stream [format "%d %d %s %s %d %d %.2f %.2f" $index $link [$previous getName] [$inst getName] $leaf $branch $skew $slack]
        }
        set previous $inst
      }
    }
    set skews [lsort -real $skews]
    set n [llength $skews]
    set summary [format "%s: %d links, %d on one leaf, %d under one branch; skew median %.1f ps, 5%%/95%% %.1f/%.1f ps; hold slack at SI (shift) mean %.1f ps, under 0: %d, 0-5: %d, 5-15: %d, 15 and up: %d" \
      $title $links $same_leaf $same_branch \
      [lindex $skews [expr { $n / 2 }]] [lindex $skews [expr { $n / 20 }]] [lindex $skews [expr { $n * 19 / 20 }]] \
      [expr { $slack_sum / max(1, $links) }] \
      [dict get $bins below_0] [dict get $bins 0_to_5] [dict get $bins 5_to_15] [dict get $bins 15_up]]
    puts $stream "# $summary"
    close $stream
    utl::info FLW 977 $summary
  }

  # The links again after repair, with scan_en at 1 as the caller leaves it
  proc report_after_repair { report_dir } {
    variable final_chains
    map_cells
    report $final_chains $report_dir/4_scan_links_repaired.rpt "chains in the order of the tree, after repair"
  }

  proc run { report_dir } {
    variable final_chains
    variable block
    set block [ord::get_db_block]
    set direction [expr { [info exists ::env(SCAN_DIRECTION)] ? $::env(SCAN_DIRECTION) : "east" }]
    set axis [expr { $direction eq "east" ? "y" : "x" }]
    set band_height [expr { [info exists ::env(SCAN_BAND_HEIGHT)] ? $::env(SCAN_BAND_HEIGHT) : 10.0 }]

    set chains {}
    foreach chain $::env(SCAN_CHAINS) {
      lassign [split $chain :] clock index
      lassign [walk $index] head flops tail
      lappend chains [list $index $flops $head $tail]
    }
    map_cells
    set case_pins [get_ports -quiet {scan_en test_mode}]
    set_case_analysis 1 $case_pins
    report $chains $report_dir/4_scan_links_placed.rpt "chains as stitched by location"

    # Placement has moved the flops since they were stitched, so each clock's
    # flops are shared out again by location as the stitch did (by height in
    # east mode, by x in north mode), in equal numbers and the same chain
    # order, and each chain keeps its ports' ends
    set split_index [expr { $direction eq "east" ? 1 : 0 }]
    set of_clock [dict create]
    foreach chain $::env(SCAN_CHAINS) {
      lassign [split $chain :] clock index
      dict lappend of_clock $clock $index
    }
    set new_chains {}
    dict for { clock indexes } $of_clock {
      set entries {}
      foreach chain $chains {
        lassign $chain index flops head tail
        if { $index in $indexes } {
          foreach inst $flops {
            lappend entries [list [lindex [center $inst] $split_index] $inst]
          }
        }
      }
      set entries [lsort -integer -index 0 $entries]
      set per_chain [expr { int(ceil([llength $entries] / double([llength $indexes]))) }]
      set position 0
      foreach index $indexes {
        set chain [lsearch -inline -index 0 $chains $index]
        lassign $chain index old_flops head tail
        set members [lmap entry [lrange $entries [expr { $position * $per_chain }] \
          [expr { ($position + 1) * $per_chain - 1 }]] { lindex $entry 1 }]
        incr position
        lassign [tree_order $members $axis $band_height] ordered bands
        stitch $head $ordered $tail
        lappend new_chains [list $index $ordered $head $tail]
        utl::info FLW 978 "Scan chain $index: [llength $ordered] flops in the order of the tree, $bands bands\
          ([llength $old_flops] before)."
      }
    }
    set removed [remove_idle_repeaters]
    utl::info FLW 979 "$removed repeaters that drove only scan inputs removed."
    report $new_chains $report_dir/4_scan_links_tree.rpt "chains in the order of the tree"
    set final_chains $new_chains
    set_case_analysis 0 $case_pins
  }
}
