# Lane partition, rounding respin
include = "signoff/ifd_lane.limits.toml"
# The respin's RTL is the lane's with eco/rounding/ifd_lane.patch applied by make in build/ifd_lane_rounding/rtl,
# and its bench runs the cases of the model with rounding in tests/cases/lane_rounding
design = "eco/rounding/ifd_lane_rounding.json"

[vars]
base = "build/ifd_lane"
layout = "build/ifd_lane_rounding"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "the respin is metal-only and keeps every placed instance, the tie cells and fill included, and M1 with its vias"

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

[[mode]]
name = "func"
sdc = ["constraints/ifd_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifd_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Partition ports, registered at the pin on both sides of each hop
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "constant_output"
names = ["res_data[31]"]
reason = "a wideband sum needs 30 bits and the residual power 31, so the top result bit is always 0"

[[allow]]
what = "unread_input"
names = ["seq_valid"]
reason = "the pass controller counts the sequence words from the command, whose timing is fixed"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after synthesis"

[power]
mode = "func"
macro_mw.fakeram_256x64 = 3.0
