# Slice pins: chips on the south edge under their lane, clock at the middle of
# the south edge, samples and frequency updates on the east, configuration,
# status, reset and scan on the west.

source $::env(FLOW_DIR)/common/floorplan_util.tcl

lassign [core_box] core_x1 core_y1 core_x2 core_y2
lassign [die_box] die_x1 die_y1 die_x2 die_y2
set lane_width [expr { ($core_x2 - $core_x1) / 4.0 }]
set lane_offset 18.0

# Chips, under the lane logic east of each chip buffer
for { set lane 0 } { $lane < 4 } { incr lane } {
  set from [expr { $core_x1 + $lane * $lane_width + $lane_offset + 16.72 + 4.0 }]
  set to [expr { $core_x1 + ($lane + 1) * $lane_width - 2.0 }]
  set ports [list "chip_valid\[$lane\]"]
  lappend ports {*}[bus_range chip_data [expr { 30 * $lane + 29 }] [expr { 30 * $lane }]]
  place_edge_pins south $from $to $ports
}

# Clock, between lane 1 and lane 2
set middle [expr { $core_x1 + 2 * $lane_width + 8.0 }]
place_edge_pins south [expr { $middle - 0.5 }] [expr { $middle + 0.5 }] core_clk

# Samples and frequency updates
set ports [concat smp_valid [bus_bits smp_data] frq_valid [bus_bits frq_user] \
  [bus_bits frq_word] [bus_bits frq_old] frq_restart]
place_edge_pins east [expr { $core_y1 + 1.0 }] [expr { $core_y2 - 1.0 }] $ports

# Configuration, status, reset and scan
set ports [concat scan_en [bus_bits scan_in] [bus_bits scan_out] core_rst_n \
  cfg_valid cfg_write [bus_bits cfg_addr] [bus_bits cfg_wdata] \
  sts_rvalid [bus_bits sts_rdata] [bus_bits sts_overrun]]
place_edge_pins west [expr { $core_y1 + 1.0 }] [expr { $core_y2 - 1.0 }] $ports
check_pins_placed
