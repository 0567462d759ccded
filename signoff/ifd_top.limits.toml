# Top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000

[limits]
# Static drop: the specification's 2% per rail, shared as 1.25% at the top and 0.75% in each partition;
# the top's figure holds each partition's whole current at one node, so it bounds the top's share from above
ir_drop_pct = 1.25

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pilot_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "report_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# Last pilot RE of a symbol to its last report word, worst-case symbol
[[goal]]
figure = "bench_round_cycles"
max = 24000

# Outline at RTL freeze, 524.18 x 263.25 um, 2:1 with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 137991
