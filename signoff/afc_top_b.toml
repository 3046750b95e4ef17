include = ["signoff/afc_top.limits.toml", "signoff/afc_top.sources.toml"]
design = "build/b/design.json"

# The top's own netlist and layout are A's, with B's loop merged into the GDS.
# There is no [frozen] table here, because sign-off refuses a start that equals the
# final layout. The loop is frozen at its own level, and the GDS XOR of the top
# (make gds-xor) shows that the merged GDS differs only on M1 and above.
[files]
synth = "build/synth/afc_top/afc_top.v"
def = "build/flow/afc_top/results/asap7/afc_top/b/6_final.def"
gds = "build/flow/afc_top/results/asap7/afc_top/b/6_final.gds"

# Partitions, hardened and signed off at their own level
[[macro]]
name = "afc_slice"
lef = "build/flow/afc_slice/results/asap7/afc_slice/base/afc_slice.lef"
gds = "build/flow/afc_slice/results/asap7/afc_slice/base/6_final.gds"
lib = { slow = "build/flow/afc_slice/results/asap7/afc_slice/base/afc_slice_slow.lib", typical = "build/flow/afc_slice/results/asap7/afc_slice/base/afc_slice_typical.lib", fast = "build/flow/afc_slice/results/asap7/afc_slice/base/afc_slice_fast.lib" }

# B's loop has A's LEF, but its timing views gain the squelch inputs' arcs
[[macro]]
name = "afc_loop"
lef = "build/flow/afc_loop/results/asap7/afc_loop/b/afc_loop.lef"
gds = "build/flow/afc_loop/results/asap7/afc_loop/b/6_final.gds"
lib = { slow = "build/flow/afc_loop/results/asap7/afc_loop/b/afc_loop_slow.lib", typical = "build/flow/afc_loop/results/asap7/afc_loop/b/afc_loop_typical.lib", fast = "build/flow/afc_loop/results/asap7/afc_loop/b/afc_loop_fast.lib" }
report = "build/signoff/afc_loop_b/report.json"

# Memories inside the partitions
# Their timing views are the kit's, without the kit's placeholder power, so that
# each SRAM's power is the specification's estimate (scripts/sram_power_views.py).
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
lib = { slow = "build/views/fakeram_256x128.lib", typical = "build/views/fakeram_256x128.lib", fast = "build/views/fakeram_256x128.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]
lib = { slow = "build/views/fakeram7_64x28.lib", typical = "build/views/fakeram7_64x28.lib", fast = "build/views/fakeram7_64x28.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/afc_top_func.sdc"]
vars = { STEPPING = "b" }

[[mode]]
name = "shift"
sdc = ["constraints/afc_top_shift.sdc"]

# Uncertainty where the locked clocks give none
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# Budgets of the ports that the specification leaves open
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of the neighbouring blocks
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port enters a two-stage synchronizer in its own clock domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode takes each reset port past its synchronizer to the distribution register, and the reset is held still while the chains shift"

# Ring node handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req$*"]
reason = "the request is synchronized into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ack$*"]
reason = "the acknowledge is synchronized into the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.rst_n$*"]
reason = "the ring node sees the core reset through its own synchronizer and refuses requests meanwhile"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_header*", "u_ring_node.held_data*"]
reason = "address, read flag and write data stay still while the request is high and are read only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.ack_rdata*"]
reason = "read data stays still while the acknowledge is high and is read only behind the synchronized acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan, and the chains are stitched after global placement and again in the order of the clock tree once it stands"

# Structure
[[allow]]
what = "constant_output"
names = ["chip_data[26]", "chip_data[27]", "chip_data[28]", "chip_data[29]", "chip_data[60]",
  "chip_data[61]", "chip_data[62]", "chip_data[63]", "chip_data[94]", "chip_data[95]",
  "chip_data[96]", "chip_data[97]", "chip_data[128]", "chip_data[129]", "chip_data[130]",
  "chip_data[131]", "chip_data[162]", "chip_data[163]", "chip_data[164]", "chip_data[165]",
  "chip_data[196]", "chip_data[197]", "chip_data[198]", "chip_data[199]", "chip_data[230]",
  "chip_data[231]", "chip_data[232]", "chip_data[233]", "chip_data[264]", "chip_data[265]",
  "chip_data[266]", "chip_data[267]", "chip_data[298]", "chip_data[299]", "chip_data[300]",
  "chip_data[301]", "chip_data[332]", "chip_data[333]", "chip_data[334]", "chip_data[335]",
  "chip_data[366]", "chip_data[367]", "chip_data[368]", "chip_data[369]", "chip_data[400]",
  "chip_data[401]", "chip_data[402]", "chip_data[403]", "chip_data[434]", "chip_data[435]",
  "chip_data[436]", "chip_data[437]", "chip_data[468]", "chip_data[469]", "chip_data[470]",
  "chip_data[471]", "chip_data[502]", "chip_data[503]", "chip_data[504]", "chip_data[505]",
  "chip_data[536]", "chip_data[537]", "chip_data[538]", "chip_data[539]"]
reason = "the lane and slice bits of each chip's user field are fixed by the output's position"

# Coverage
[[coverage.exclude]]
module = "afc_lane"
text = ["else if (cfg_reg == 3'd7)"]
reason = "the top sends a slice only registers 0 to 6 of a user, because register 7 is the loop's FREQ and reads 0 at the top, so no lane is asked for it"

