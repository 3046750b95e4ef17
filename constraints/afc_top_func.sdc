# afc_top, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Test controls held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
# Partition and top views are written with WRITE_VIEWS set, because the timing model
# would otherwise count the clock port's driver into every arc.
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

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Sample input
set_input_delay {*}$core_outside -max 400 [get_ports {smp_valid smp_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {smp_valid smp_data*}]

# Pilot return, registered inside the loop partition
set_input_delay {*}$core_outside -max 356 [get_ports {pilot_valid pilot_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {pilot_valid pilot_data*}]

# Chip output
set_output_delay {*}$core_outside -max 311 [get_ports {chip_valid* chip_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {chip_valid* chip_data*}]

# Register ring
set_input_delay {*}$ring_outside -max 8000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 8000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Scan chains, idle in this mode
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max 300 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 300 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 300 [get_ports {scan_in[11]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring_outside -max 300 [get_ports {scan_out[11]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[11]}]

# Squelch field to the loop
# Only the B stepping reads cfg_squelch in the loop, so A's view of the loop has no check
# at those pins, and nothing would bound their wires, which the B stepping cannot change.
# We hold the path from the CTRL register to the pins to 450 ps from the launching clock
# pin: the loop's own constraints give its other configuration inputs 500 ps after the
# mean clock arrival, less up to 45 ps of skew between the register and that mean.
# B's view of the loop checks the pins itself, with its own path to the integrator
# enable, and the bound would then take the period's place in that check, so B's
# configuration sets STEPPING to b and the bound is left out.
if {![info exists ::STEPPING] || $::STEPPING ne "b"} {
  set_max_delay 450 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_loop/cfg_squelch[*]}]
}

# Asynchronous resets
# Each reset port enters its own two-stage synchronizer, so only the wire to the first
# stage is bounded, to one core period, and hold is not checked.
# Each port gets an input delay of its own clock, since a maximum delay from a port
# with none bounds nothing.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Ring and core crossings
# The request and acknowledge pass through two-stage synchronizers, and the address,
# data and read data beside them are held stable for the whole handshake. We bound these
# paths to one core period so that the held words settle well before the synchronized
# strobe that samples them, and drop hold because the clocks are asynchronous.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
