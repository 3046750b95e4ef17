# Hold ECO on the routed layout, one mode a session
#
# The timer that we close with counts the inputs of a gate that switch in the
# same window as switching together, which makes an early edge through a full
# adder up to 20 ps faster than its Liberty table. It does so only where the
# scan enable is held, as in each mode's own constraints, and not under the
# flow's single set of constraints, which leaves it free. This stage therefore
# times the routed layout on its own extraction under one mode's constraints,
# pads the ends that fall under HOLD_ECO_MARGIN, and only those, with delay
# cells or sizing on the data side, and routes the changed nets again (the
# router's hook, ROUTER_TCL). The clock tree is left as it is.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ROUTER_TCL)
set mode $::env(HOLD_ECO_MODE)
set stem 5_4_hold_eco_$mode
file copy -force $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)_$mode.sdc $::env(RESULTS_DIR)/$stem.sdc
set ::clock_tree_built 1
load_design $::env(HOLD_ECO_INPUT) $stem.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set margin $::env(HOLD_ECO_MARGIN)
set report [open $::env(REPORTS_DIR)/$stem.rpt w]

proc note { line } {
  puts $line
  puts $::report $line
}

proc extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc worst { side } {
  with_output_to_variable text { report_worst_slack -$side -digits 3 }
  if { ![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value] } {
    utl::error FLW 963 "No worst slack in: $text"
  }
  return $value
}

proc slacks { label } {
  set hold [worst min]
  set setup [worst max]
  note [format "%-6s worst hold %8.2f ps, worst setup %8.2f ps" $label $hold $setup]
  return $hold
}

# Clock nets and their cells, to prove the tree untouched afterwards
proc clock_tree {} {
  set found {}
  foreach net [$::block getNets] {
    if { [$net getSigType] eq "CLOCK" } {
      set cells {}
      foreach iterm [$net getITerms] {
        lappend cells [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      lappend found [list [$net getName] [lsort $cells]]
    }
  }
  return [lsort -index 0 $found]
}

# Cells other than fillers, which the stage takes out and puts back
proc instances {} {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isFiller] } {
      continue
    }
    lassign [$inst getLocation] x y
    lappend found [list [$inst getName] [[$inst getMaster] getName] $x $y]
  }
  return [lsort -index 0 $found]
}

# Timing of the routed layout
extract ${stem}_before
set before [slacks before]
set tree_before [clock_tree]
set cells_before [instances]
note "$mode mode, hold margin $margin ps"
report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/${stem}_before_paths.rpt

# Inputs that read short only inside the top (HOLD_ECO_CONTEXT, a list of
# cell input pins). The top's flat timing times a partition with the arrival
# windows that the top's clock gives it, and where two inputs of a gate then
# switch in the same window, an early edge through the gate comes out faster
# than the partition alone shows, so the partition's own timing cannot find
# these paths. Each listed pin is where such a path leaves the setup-critical
# ones, and gets one delay cell in front of it, once: a pin already driven by
# such a cell is left as it is. The top's flat timing checks the result.
set context {}
if { [info exists ::env(HOLD_ECO_CONTEXT)] } {
  foreach name $::env(HOLD_ECO_CONTEXT) {
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
      utl::error FLW 964 "HOLD_ECO_CONTEXT names $name, which is not one pin."
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] == 1 && [string match context_hold_* [get_full_name [get_cells -of_objects $driver]]] } {
      note "context pin $name: delay cell in place"
    } else {
      lappend context $name
    }
  }
}

set repaired [expr { $before < $margin || [llength $context] > 0 }]
if { $repaired } {
  # Delay cells and sizing on the data side only. The rows were filled before
  # routing, so the fillers make room first.
  remove_fillers
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  if { [llength $context] > 0 } {
    # One delay cell in front of each listed pin, then a route of the
    # changed nets and a new extraction
    set delay_cell [lindex $::env(HOLD_DELAY_CELLS) 0]
    global_route -start_incremental
    set touched {}
    set new_cells {}
    foreach name $context {
      set pin [get_pins $name]
      lappend touched [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      set cell [insert_buffer -buffer_cell $delay_cell -load_pins $pin \
        -buffer_name context_hold_ -net_name context_hold_net_]
      set inst [$block findInst [get_full_name $cell]]
      lappend new_cells [$inst getName]
      lappend touched [[$inst findITerm Y] getNet]
      note "context pin $name: [$inst getName] ($delay_cell) added"
    }
    # Only the new cells move: every other cell is locked while they are
    # legalized
    set locked {}
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_cells } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach net [lsort -unique $touched] {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -verbose 0
    extract ${stem}_context
  }
  if { [worst min] < $margin } {
    repair_routed_hold $margin
  }
  extract ${stem}_after
}
set after [slacks after]
report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/${stem}_after_paths.rpt

# What changed
set old [dict create]
foreach row $cells_before {
  dict set old [lindex $row 0] [lrange $row 1 end]
}
set added {}
set changed {}
foreach row [instances] {
  lassign $row name master x y
  if { ![dict exists $old $name] } {
    lappend added "$name $master"
  } elseif { [lindex [dict get $old $name] 0] ne $master } {
    lappend changed "$name [lindex [dict get $old $name] 0] -> $master"
  } elseif { [lrange [dict get $old $name] 1 2] ne [list $x $y] } {
    lappend changed "$name moved"
  }
  dict unset old $name
}
note "[llength $added] cells added, [llength $changed] changed, [dict size $old] removed"
foreach line [concat $added $changed] {
  note "  $line"
}
foreach name [dict keys $old] {
  note "  removed $name"
}
if { [clock_tree] ne $tree_before } {
  utl::error FLW 960 "The hold ECO changed the clock tree."
}
if { $after < 5 } {
  utl::error FLW 961 "Hold is still under 5 ps after the ECO: $after ps."
}

# Fill, supplies and a clean route
if { $repaired } {
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 0
}
check_placement
set faults [wiring_faults]
if { $faults > 0 } {
  utl::error FLW 962 "$faults wiring faults after the hold ECO."
}
close $report
orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_ECO_OUTPUT)
