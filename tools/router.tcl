# The router's own commands and options, for the layout flow's hooks
#
# The layout flow sources this file through ROUTER_TCL (tools.mk) and calls
# the procedures below by what they do; only this file names the router's
# own commands and options.
#
# Left to itself, the router's hold repair also pads ends that already meet
# its margin, to keep slack in hand. On the top's global routes of trial
# hold-1 that took 1,036 hold cells for 66 ends under the margin, against 55
# with -hold_missed_only, for about the same worst slack (runs/hold-cells-1.rst).

# Hold repair at a margin, padding only the ends under it
proc repair_hold_missed { margin } {
  log_cmd repair_timing -hold -hold_margin $margin -hold_missed_only -verbose
}

# The stock flow's stages call repair_timing_helper; from here on it passes
# the same option
proc pad_missed_holds_only {} {
  if { [info commands orfs_repair_timing_helper] eq "" } {
    rename repair_timing_helper orfs_repair_timing_helper
    proc ::repair_timing_helper { args } {
      orfs_repair_timing_helper {*}$args -hold_missed_only
    }
  }
}

# Hold repair of a routed layout on its own extraction: delay cells and
# sizing on the data side, a new route of the changed nets, two rounds
proc repair_routed_hold { margin } {
  repair_routed_timing -hold_margin $margin -hold_args {-hold_missed_only} \
    -skip_design -skip_layers -skip_antennas \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -rounds 2
}

# Clock nets held to a range of routing layers, for global and detailed routing
proc route_nets_on_layers { layers nets } {
  set_net_routing -layers $layers $nets
}

# Opens, shorts and other faults of the routed wires, as a count
proc wiring_faults {} {
  return [check_wiring]
}
