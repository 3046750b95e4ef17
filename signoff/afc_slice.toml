include = ["signoff/afc_slice.limits.toml", "signoff/afc_slice.sources.toml"]
design = "designs/afc_slice.json"

[files]
synth = "build/synth/afc_slice/afc_slice.v"
def = "build/flow/afc_slice/results/asap7/afc_slice/base/6_final.def"
gds = "build/flow/afc_slice/results/asap7/afc_slice/base/6_final.gds"

# Memories
# Their timing views are the kit's, without the kit's placeholder power, so that
# each SRAM's power is the specification's estimate (scripts/sram_power_views.py).
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]
lib = { slow = "build/views/fakeram7_64x28.lib", typical = "build/views/fakeram7_64x28.lib", fast = "build/views/fakeram7_64x28.lib" }

# The loop's memory, for the top's testbench
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
lib = { slow = "build/views/fakeram_256x128.lib", typical = "build/views/fakeram_256x128.lib", fast = "build/views/fakeram_256x128.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/afc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afc_slice_shift.sdc"]

# Uncertainty where the locked clocks give none
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# Port budgets, registered on both sides of the boundary
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at the partition's pins
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan, and the chains are stitched after global placement and again in the order of the clock tree once it stands"

# Structure
[[allow]]
what = "constant_output"
names = ["sts_rdata[10]", "sts_rdata[11]", "sts_rdata[12]", "sts_rdata[13]", "sts_rdata[14]", "sts_rdata[15]"]
reason = "slice registers are at most 10 bits wide, so the upper read data bits are always zero"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "slice registers are at most 10 bits wide, so the upper write data bits are never stored"

# Coverage
[[coverage.exclude]]
module = "afc_lane"
text = ["else if (cfg_reg == 3'd7)"]
reason = "the top sends a slice only registers 0 to 6 of a user, because register 7 is the loop's FREQ and reads 0 at the top, so no lane is asked for it"

