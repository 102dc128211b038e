# Apalis-DMX top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

# AHB-Lite clock
[[timing.clock]]
name = ["hclk"]
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.028]

# scan shift, both clocks from the tester
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# lane inputs from the FEC decoders
[[timing.port]]
name = ["lane_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.376]

# south outputs to the ODU switch
[[timing.port]]
name = ["odu_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.424]

# AHB-Lite
[[timing.port]]
name = ["h*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput of the workload run
[[goal]]
figure = "bench_lane_bits_per_cycle"
min = 128
