# Lishui-AFC top level
kind = "block"
kit = "asap7"

# planned 9,000 cells of its own
cells = 18000

# core_clk
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# ring_clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0

# scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

# Finger bank pilot return
[[timing.port]]
name = "pilot_*"
modes = ["func"]
input_ns = [0.0, 0.356]

# Antenna samples
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# Derotated chips
[[timing.port]]
name = "chip_*"
modes = ["func"]
output_ns = [0.0, 0.311]

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 8.0]

# 2.0% of the 3% static drop per rail; each partition takes 1.0%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Sixteen chips per cycle, printed by the workload as FIGURE chips_per_kcycle
[[goal]]
figure = "bench_chips_per_kcycle"
min = 15800

# Outline from the partitions' outlines at 52% and 54% utilization (within half
# a point) and channels of at most 10 um: 10 + 324.84 + 10 + 74.46 + 1 um wide,
# rounded to sites, by 212.22 um high, about 2:1
[[goal]]
figure = "die_area_um2"
max = 89250
