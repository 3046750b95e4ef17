# Setup repair after detailed placement, at every corner

# This step's script does not set the cell list, and without it the repair
# sized buffers down to the hold cells.
set_dont_use $::env(DONT_USE_CELLS)

# Ports that meet logic straight from their pin get a buffer there
if { [info exists ::env(PORT_BUFFERS)] } {
  set block [ord::get_db_block]
  foreach port $::env(PORT_BUFFERS) {
    set bterm [$block findBTerm $port]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      utl::error FLW 980 "No net on port $port."
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [ord::dbu_to_microns [expr { min(max([$box xMin], [$core xMin]), [$core xMax]) }]]
    set y [ord::dbu_to_microns [expr { min(max([$box yMin], [$core yMin]), [$core yMax]) }]]
    regsub -all {[^A-Za-z0-9_]+} $port _ base
    set net [$bterm getNet]
    if { [llength [$net getITerms]] > 0 } {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name port_buffer_$base -net_name port_$base
    } else {
      # A port that nothing reads yet gets its buffer all the same, with an
      # output that drives nothing, so that a later metal change can use the
      # port behind a buffer. Detailed placement below makes it legal.
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] port_buffer_$base]
      $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect [odb::dbNet_create $block port_$base]
      [$block findNet port_$base] setDoNotTouch 1
    }
  }

  # Repair would take them out again, since they cost delay on a path that meets
  set_dont_touch [get_cells port_buffer_*]
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
