# afc_loop, scan shift mode (ps, fF)

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable held for shift
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only SRAM views
# The fakeram views are typical only, so we scale them by the kit's own ratio between
# the typical and the named corner (1.40 slow, 0.75 fast) and keep 10% the other way.
# Where no corner is named (synthesis, a flow with both corners loaded) both ends apply.
set sram_cells [get_lib_cells */fakeram_256x128]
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

# Port budgets against the mean clock arrival, 40% of the shift period outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [get_ports {core_rst_n pilot_* cfg_* scan_in*}]
set outputs [get_ports {frq_* sts_* scan_out*}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
