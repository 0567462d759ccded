# Lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000

[limits]
# Static drop: the specification's 2% per rail, shared as 0.75% in each partition and 1.25% at the top
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze, 163.08 x 109.35 um, 1.5:1 at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 17833
