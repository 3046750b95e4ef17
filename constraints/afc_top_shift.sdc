# afc_top, scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs of the partitions, typical-only views
# The partitions' timing views carry their SRAMs' derates. A run that reads the partitions'
# netlists, as the flat timing does, finds the SRAM cells here and derates them by the
# corner's role as the partitions' constraints do (1.40 slow, 0.75 fast, 10% the other way).
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x28}]
if {[llength $sram_cells] > 0} {
  set sram_role [expr {[info exists ::SIGNOFF_ROLE] ? $::SIGNOFF_ROLE : ""}]
  switch -- $sram_role {
    slow { set sram_early 0.90; set sram_late 1.40 }
    fast { set sram_early 0.75; set sram_late 1.10 }
    typical { set sram_early 0.90; set sram_late 1.10 }
    default { set sram_early 0.75; set sram_late 1.40 }
  }
  set_timing_derate -early $sram_early -cell_delay $sram_cells
  set_timing_derate -late $sram_late -cell_delay $sram_cells
  set_timing_derate -late $sram_late -cell_check $sram_cells
}

# Port budgets against the mean clock arrival, 40% of the shift period outside
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Core clock ports
set core_inputs [get_ports {smp_valid smp_data* pilot_valid pilot_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {chip_valid* chip_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring clock ports
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[11]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[11]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
# In test mode each reset port drives its distribution register directly, but it stays
# asynchronous to the tester's clocks, so only the wire is bounded and hold is not checked.
# Each port gets an input delay of its own clock, since a maximum delay from a port
# with none bounds nothing.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Ring and core crossings
# The functional crossings are still there in shift, where the two clocks come from
# separate tester channels. Same bound and reason as in functional mode.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
