# Lane partition
include = "signoff/ifd_lane.limits.toml"
design = "designs/ifd_lane.json"

[files]
synth = "build/ifd_lane/1_synth.v"
odb = "build/ifd_lane/6_final.odb"
gds = "build/ifd_lane/6_final.gds"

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
