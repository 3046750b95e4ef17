include = ["signoff/afc_loop.limits.toml", "signoff/afc_loop.sources.toml"]
design = "designs/afc_loop.json"

[files]
synth = "build/synth/afc_loop/afc_loop.v"
def = "build/flow/afc_loop/results/asap7/afc_loop/base/6_final.def"
gds = "build/flow/afc_loop/results/asap7/afc_loop/base/6_final.gds"

# Memories
# Their timing views are the kit's, without the kit's placeholder power, so that
# each SRAM's power is the specification's estimate (scripts/sram_power_views.py).
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
lib = { slow = "build/views/fakeram_256x128.lib", typical = "build/views/fakeram_256x128.lib", fast = "build/views/fakeram_256x128.lib" }

# The slices' memories, for the top's testbench
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]
lib = { slow = "build/views/fakeram7_64x28.lib", typical = "build/views/fakeram7_64x28.lib", fast = "build/views/fakeram7_64x28.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/afc_loop_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afc_loop_shift.sdc"]

# Uncertainty where the locked clocks give none
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# Port budgets; the pilot comes straight from the top pins, the rest is registered on
# both sides of the boundary
[[timing.port]]
name = "pilot_*"
modes = ["func"]
input_ns = [0.0, 0.42]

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
what = "unread_input"
names = ["cfg_squelch"]
reason = "the squelch threshold is wired to the loop for the B stepping and left unread in A"

