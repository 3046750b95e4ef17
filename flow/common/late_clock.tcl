# A later clock branch for a level's output registers, after the tree
#
# The tree builder balances every flop of a level to one insertion, and
# ignores set_clock_latency on pins. Where a level's output registers must
# launch later than the others, each leaf net that clocks some of them gets a
# chain of clock buffers in front of just those registers, placed at their
# centre and legalized with the rest of the stage. The chain's cells and nets
# take the builder's prefixes with "late" (clkbuf_late_, clknet_late_), are
# clock nets, and are dont_touch once built, so that no later repair sizes or removes them.
#
# late_clock_branch PATTERNS MASTERS: PATTERNS are glob patterns of instance
# names, MASTERS the buffers of the chain from the leaf net to the registers.

proc late_clock_branch { patterns masters } {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set matched 0
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set matched 1
        break
      }
    }
    if { !$matched } {
      continue
    }
    set pin [$inst findITerm CLK]
    if { $pin eq "NULL" } {
      continue
    }
    if { [$pin getNet] eq "NULL" } {
      utl::error FLW 956 "$name matches the later branch but its clock pin is on no net."
    }
    dict lappend groups [[$pin getNet] getName] $pin
  }
  if { [dict size $groups] == 0 } {
    utl::error FLW 957 "No register matches the later branch ($patterns)."
  }

  set chains 0
  set registers 0
  set cells {}
  dict for {net_name pins} $groups {
    set x 0
    set y 0
    set sta_pins {}
    foreach pin $pins {
      set box [$pin getBBox]
      set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
      lappend sta_pins [sta::db_to_sta_pin $pin]
    }
    set count [llength $pins]
    set location [list [ord::dbu_to_microns [expr { $x / $count }]] [ord::dbu_to_microns [expr { $y / $count }]]]
    set stage 0
    foreach master $masters {
      set buffer [insert_buffer -buffer_cell $master -load_pins $sta_pins -location $location \
        -buffer_name clkbuf_late_${chains}_${stage}_ -net_name clknet_late_${chains}_${stage}_]
      set inst [$block findInst [get_full_name $buffer]]
      [[$inst findITerm Y] getNet] setSigType CLOCK
      lappend cells $inst
      incr stage
    }
    incr chains
    incr registers $count
  }
  # dont_touch only once every chain stands, since the buffer refuses such a net
  foreach inst $cells {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
  utl::info FLW 958 "Later clock branch: $registers registers on [dict size $groups] leaf nets, [llength $masters] buffers each."
}
