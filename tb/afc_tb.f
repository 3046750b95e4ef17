rtl/afc_pkg.sv
rtl/afc_clock_gate.sv
rtl/afc_config.sv
rtl/afc_lane.sv
rtl/afc_lane_context.sv
rtl/afc_loop.sv
rtl/afc_loop_fifo.sv
rtl/afc_loop_recip.sv
rtl/afc_reset_sync.sv
rtl/afc_ring_node.sv
rtl/afc_slice.sv
rtl/afc_slice_phase.sv
rtl/afc_slice_roll.sv
rtl/afc_slice_sincos.sv
rtl/afc_sram_256x128.sv
rtl/afc_sram_256x64.sv
rtl/afc_sram_64x28.sv
rtl/afc_sync.sv
rtl/afc_top.sv
tb/models/fakeram7_64x28.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/icg_cells.sv
tb/afc_tb_pkg.sv
tb/afc_tb.sv
