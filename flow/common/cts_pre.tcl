# Before the clock tree

# The platform prices clock wires at 51 ohm/um, while the tree is routed on M5
# at 19, so the estimate would build a deeper tree than the wires need.
set_wire_rc -clock -layer M5

# The tree builder puts SRAMs on a macro tree of their own, clocked well
# ahead of the flops, and their inputs then need many hold buffers. We take
# their clock pins off the clock net here and hang them on the register tree
# once it stands.
global sram_clock_pins
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    utl::error FLW 950 "SRAM [$inst getName] has no clock net."
  }
  lappend sram_clock_pins $pin
  $pin disconnect
}
utl::info FLW 951 "[llength $sram_clock_pins] SRAM clock pins held off the tree."

# Partitions' clock trunk
if { [info exists ::env(CLOCK_TRUNK_TCL)] } {
  source $::env(FLOW_DIR)/common/clock_trunk.tcl
  source $::env(CLOCK_TRUNK_TCL)
}
