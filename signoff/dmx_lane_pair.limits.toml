# Apalis-DMX lane-pair partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x64 = 4.0

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]
