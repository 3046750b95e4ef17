# Loop partition
kind = "block"
kit = "asap7"

# planned 21,000 cells
cells = 42000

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

# SRAM power estimate for the drop analysis
[power]
macro_mw.fakeram_256x128 = 2.4

# Outline at 54% utilization, within half a point, for the cell area that the
# loop has without scan hold cells: 7,844 um2 of cells, taps, spares and SRAMs
# over a core 199.80 um high is 73.38 um at 53.5%, a die of 74.46 x 200.88 um
[[goal]]
figure = "die_area_um2"
max = 14960
