# Decision partition
include = "signoff/ifd_decision.limits.toml"
design = "designs/ifd_decision.json"

[files]
synth = "build/ifd_decision/1_synth.v"
odb = "build/ifd_decision/6_final.odb"
gds = "build/ifd_decision/6_final.gds"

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
names = ["stat_word[29]", "stat_word[30]", "stat_word[31]"]
reason = "spare status bits, tied low until the respin's sticky bit takes bit 29"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after synthesis"

[power]
mode = "func"
macro_mw.fakeram_256x128 = 5.0
