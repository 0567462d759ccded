# Decision partition, sticky-bit respin
include = "signoff/ifd_decision.limits.toml"
# The RTL and the decision bench are copies patched by make from eco/sticky/, and the bench adds the
# sticky-bit cases in tests/cases/decision_sticky
design = "designs/ifd_decision_sticky.json"

[vars]
base = "build/ifd_decision"
layout = "build/ifd_decision_sticky"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "the respin is metal-only and keeps every placed instance, the ties and fill included, and M1 with its vias"

# A metal-only respin adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# A bench takes twelve runs at most, so the reset run of the sticky case goes to a second bench
[[extra_bench]]
top = "ifd_decision_tb"
files = ["build/ifd_decision_sticky/tb/ifd_decision_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=tests/cases/decision_sticky/limit_passing +test=reset +reset_at=report"]

[[mode]]
name = "func"
sdc = ["constraints/ifd_decision_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifd_decision_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Partition ports, registered at the pin on both sides of each hop
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "constant_output"
names = ["stat_word[30]", "stat_word[31]"]
reason = "spare status bits, tied low"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after synthesis"

[power]
mode = "func"
macro_mw.fakeram_256x128 = 5.0
