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

# Port budgets, as the partition's SDC sets them: reworked from flat timing with both levels'
# extracted parasitics (constraints/dmx_lane_pair/dmx_lane_pair.sdc gives the figures). The named
# ports come before the rest.
[[timing.port]]
name = ["lane_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.540]

[[timing.port]]
name = ["lane_*"]
modes = ["shift"]
input_ns = [0.0, 2.200]

[[timing.port]]
name = ["mem_phase"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["rd_valid"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.490]
output_ns = [-0.060, 0.450]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.600]
output_ns = [-0.060, 3.000]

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
