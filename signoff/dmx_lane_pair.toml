# Apalis-DMX lane-pair partition: sign-off configuration
include = "signoff/dmx_lane_pair.limits.toml"
design = "designs/dmx_lane_pair.json"

[files]
synth = "build/dmx_lane_pair/synth.v"
odb = "build/dmx_lane_pair/final.odb"
gds = "build/dmx_lane_pair/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dmx_lane_pair/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dmx_lane_pair/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmx_lane_pair/shift.sdc"]

# Port budgets
# The FEC decoders' 376 ps (2.0 ns in shift) plus 24 ps for the top's port buffer and wire.
[[timing.port]]
name = ["lane_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["lane_*"]
modes = ["shift"]
input_ns = [0.0, 2.024]

# Spine interface: half the period outside for inputs, a quarter inside for outputs.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 75.0]

# Drivers and loads, as at the top
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAM macros, with the project's model (a write replaces the word)
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains by placement, after synthesis"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition holds no reset synchronizer or other scan-mode logic, and the port keeps its test interface the same as the top's"

# Power, from the workload run of the top's testbench
[power]
mode = "func"
