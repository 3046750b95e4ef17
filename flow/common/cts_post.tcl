# After the clock tree: SRAM clocks, constraints again, setup and hold repair

global sram_clock_pins
set block [ord::get_db_block]

# Whether a clock net is reached from the clock port through buffers and
# inverters alone, with no clock gate on the way
proc free_running { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]] } {
      return 0
    }
    set input [$driver findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# SRAM clocks on the register tree
# An SRAM clock pin loads as much as 50 flops, which on a shared leaf took the
# flops' clock slew to the limit. Each SRAM gets a leaf buffer of its own,
# fed from the branch above the leaf of its nearest flop on an ungated branch,
# so that it is clocked with the registers that launch into it and capture from it.
set flop_clocks {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" || ![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]] } {
    continue
  }
  if { [$clock_pin getNet] ne "NULL" } {
    lappend flop_clocks [concat [pin_center $clock_pin] [list $clock_pin]]
  }
}
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set checked [dict create]
foreach pin $sram_clock_pins {
  set sram [$pin getInst]
  lassign [pin_center $pin] x y
  set ranked {}
  foreach flop $flop_clocks {
    lassign $flop flop_x flop_y flop_pin
    lappend ranked [list [expr { abs($flop_x - $x) + abs($flop_y - $y) }] $flop_pin]
  }
  set leaf ""
  foreach candidate [lsort -integer -index 0 $ranked] {
    set net [[lindex $candidate 1] getNet]
    set name [$net getName]
    if { ![dict exists $checked $name] } {
      dict set checked $name [free_running $net]
    }
    if { [dict get $checked $name] } {
      set leaf $net
      break
    }
  }
  if { $leaf eq "" } {
    utl::error FLW 952 "No ungated clock leaf for [$sram getName]."
  }
  set branch ""
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      set branch [[[$iterm getInst] findITerm A] getNet]
    }
  }

  # The buffer stands 3 um out from the pin edge and is legalized later
  regsub -all {[^A-Za-z0-9_]+} [$sram getName] _ base
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$base]
  set net [odb::dbNet_create $block clknet_sram_$base]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$sram getBBox]
  set side [expr { $x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1 }]
  $buffer setLocation [expr { $x + $side * [ord::microns_to_dbu 3.0] }] $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 953 [format "%s clk on its own leaf from %s, beside the leaf of a flop %.1f um away" \
    [$sram getName] [$branch getName] [ord::dbu_to_microns [lindex [lsort -integer -index 0 $ranked] 0 0]]]
}

# A later branch for the level's output registers, where its configuration
# names them (late_clock.tcl)
if { [info exists ::env(LATE_CLOCK_REGISTERS)] } {
  source $::env(FLOW_DIR)/common/late_clock.tcl
  late_clock_branch $::env(LATE_CLOCK_REGISTERS) $::env(LATE_CLOCK_BUFFERS)
}
global_connect

# Constraints again, now that port budgets can count from the tree
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# Scan chains in the order of the tree (scan_order.tcl); its reports go
# beside the stage's, for the chains as stitched and as reordered
source $::env(FLOW_DIR)/common/scan_order.tcl
scan_order::run $::env(REPORTS_DIR)
estimate_parasitics -placement

# Hold repair pads only the ends that miss its margin (the router's hook,
# ROUTER_TCL): left to itself it also pads ends that meet it
source $::env(ROUTER_TCL)
pad_missed_holds_only

# Setup and functional hold with scan_en free, as the flow's repairs have
# always run: the router's timer holds the inputs of a full adder or an XNOR
# to switch together where scan_en is a constant, which made the loop's
# adder paths 12 ps slower at the clock tree stage of trial hold-2 and set
# setup repair resizing 734 cells that sign-off did not need. Sign-off and the
# hold ECO time each mode with scan_en held. Its own paths to the flops are
# constant in every mode that sign-off times, so they are not timed. The kit's
# delay cells may stand in for a chain of buffers in hold repair.
#
# The scan flop keeps its checks at the scan input whatever scan_en is, so the
# scan inputs are taken out of the functional hold pass, with its 15 ps, and
# given to a shift pass with scan_en at 1 and the shift margin. This exception
# lives only in the flow's own constraints; sign-off and the hold ECO time the
# scan inputs in both modes.
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set scan_inputs [get_pins -hierarchical */SI]
set test_controls [get_ports -quiet {scan_en test_mode}]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_false_path -hold -to $scan_inputs
repair_timing_helper -setup

unset_dont_use $delay_cells
repair_timing_helper -hold

# Shift: hold only; setup in shift runs at a tenth of the functional rate
unset_path_exceptions -hold -to $scan_inputs
set_case_analysis 1 $test_controls
repair_hold_missed $::env(SHIFT_HOLD_SLACK_MARGIN)
scan_order::report_after_repair $::env(REPORTS_DIR)
set_case_analysis 0 $test_controls
unset_case_analysis [get_ports scan_en]
set_dont_use $delay_cells

# The later stages repair under the constraints written here, with the
# flow's margin, which would pad the scan inputs again: they keep them out,
# and the hold ECO after routing takes each mode under its own constraints,
# scan inputs included, on the routed layout's extraction.
set_false_path -hold -to $scan_inputs

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
