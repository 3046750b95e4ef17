# Loop pins: pilots on the south edge under the spine, everything that goes
# to the top's channel on the west edge below the SRAM column (two SRAMs
# of 84 um and the 2 um between them).

source $::env(FLOW_DIR)/common/floorplan_util.tcl

lassign [core_box] core_x1 core_y1 core_x2 core_y2
set spine_x1 [expr { $core_x1 + 16.72 + 2.0 }]
set spine_x2 [expr { $core_x2 - 16.72 - 2.0 }]

# Clock and pilots
set ports [concat core_clk pilot_valid [bus_bits pilot_data]]
place_edge_pins south [expr { $spine_x1 + 1.0 }] [expr { $spine_x2 - 1.0 }] $ports

# Channel side, scan ports southmost for the shortest way to the top's scan pins
set ports [concat [bus_bits scan_out] [bus_bits scan_in] scan_en core_rst_n \
  cfg_restart_valid [bus_bits cfg_restart_user] [bus_bits cfg_restart_word] \
  [bus_bits cfg_kp] [bus_bits cfg_ki] [bus_bits cfg_squelch] \
  sts_restart_done [bus_bits sts_overflow] [bus_bits sts_range] [bus_bits sts_discard] \
  frq_valid [bus_bits frq_user] [bus_bits frq_word] [bus_bits frq_old] frq_restart]
place_edge_pins west [expr { $core_y1 + 0.5 }] [expr { $core_y2 - 170.0 - 2.0 }] $ports

check_pins_placed
