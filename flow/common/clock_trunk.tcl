# Clock trunk to the partitions' clock pins, built before the tree
#
# The tree builder hangs the partitions' clock pins on the leaves of the tree
# it builds for the top's flops, so their arrival, and with it the insertion
# that the flops are balanced to, follows whatever topology the builder picks.
# A trunk of fixed buffers along the channels, dont_touch, gives the pins the
# same short path on every run. The builder sees the trunk as one sink near
# the port and balances the flops against the trunk's delay plus each
# partition's insertion from its timing view.
#
# Cells and nets take the builder's prefixes (clkbuf_, clknet_). A cell and a
# net of the same name made the extraction ambiguous, and sta then dropped the
# trunk's parasitics.

proc build_clock_trunk { clock buffers pins } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
  set nets [dict create port [[$block findBTerm $clock] getNet]]
  set cells {}
  foreach buffer $buffers {
    lassign $buffer name parent x y
    set inst [odb::dbInst_create $block $master clkbuf_trunk_${name}_$clock]
    set net [odb::dbNet_create $block clknet_trunk_${name}_$clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect [dict get $nets $parent]
    [$inst findITerm Y] connect $net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    dict set nets $name $net
    lappend cells $inst
  }
  foreach pin $pins {
    lassign $pin inst_name driver
    set iterm [[$block findInst $inst_name] findITerm $clock]
    $iterm disconnect
    $iterm connect [dict get $nets $driver]
  }

  # dont_touch only once every pin is on its net
  foreach inst $cells {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
  utl::info FLW 955 "Clock trunk of [llength $cells] buffers to [llength $pins] partition clock pins on $clock."
}
