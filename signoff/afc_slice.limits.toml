# Derotation slice, placed four times in afc_top
kind = "block"
kit = "asap7"

# planned 22,000 cells
cells = 44000

# core_clk
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0

# 1.0% of the 3% static drop per rail; afc_top takes 2.0%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power estimates for the drop analysis
[power]
macro_mw.fakeram_256x64 = 1.6
macro_mw.fakeram7_64x28 = 0.3

# Outline at 52% utilization, within half a point, for the cell area that the
# slice has without scan hold cells: 7,698 um2 of cells, taps, spares and SRAMs
# over a core 46.17 um high is 323.76 um at 51.5%, a die of 324.84 x 47.25 um
[[goal]]
figure = "die_area_um2"
max = 15350
