# Top level, respin
include = "signoff/ifd_top.limits.toml"
# The RTL, the top bench and the mode SDCs are copies patched by make in build/ifd_top_respin, and the
# bench runs the model's respin cases in tests/cases/top_respin
design = "designs/ifd_top_respin.json"
# The gate-level bench runs four lanes and the decision as netlists
patience = 4

# Hardened partitions. Their timing views are NAME_slow.lib, NAME_typical.lib and NAME_fast.lib
# beside the LEF. An early run can take one view for every corner, e.g. with -D slow_view=.
[vars]
base = "build/ifd_top"
layout = "build/ifd_top_respin"
lane = "build/ifd_lane_rounding"
decision = "build/ifd_decision_sticky"
slow_view = "_slow"
typical_view = "_typical"
fast_view = "_fast"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[frozen]
# The start is the base top's DEF, since the respin top's database is a copy of the base's and the
# command refuses a start that is the final layout itself
start = "$base/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "the respin changes only the partitions' metal, so the top keeps its database as built: every placed instance, the ties and fill included, and M1 with its vias"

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
sdc = ["$layout/constraints/ifd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$layout/constraints/ifd_top_shift.sdc"]

# Sequence store
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Table SRAMs inside the decision partition
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Respun partitions, each with the report of its own whole run
[[macro]]
name = "ifd_lane"
lef = "$lane/ifd_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/ifd_lane${slow_view}.lib", typical = "$lane/ifd_lane${typical_view}.lib", fast = "$lane/ifd_lane${fast_view}.lib" }
report = "build/signoff/ifd_lane_rounding/report.json"

[[macro]]
name = "ifd_decision"
lef = "$decision/ifd_decision.lef"
gds = "$decision/6_final.gds"
lib = { slow = "$decision/ifd_decision${slow_view}.lib", typical = "$decision/ifd_decision${typical_view}.lib", fast = "$decision/ifd_decision${fast_view}.lib" }
report = "build/signoff/ifd_decision_sticky/report.json"

# Scan ports: half a core period in functional mode, 4.0 ns in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Edge ports keep their functional budgets while the chains shift
[[timing.port]]
name = "pilot_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "report_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains through the top and the partitions after synthesis"

# Resets assert at the pins and release through the reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets assert asynchronously and release through two-flop synchronizers"

# Handshake and level signals into the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request", "u_ring.status_acknowledge"]
gated_by = ["u_core_reset_sync.stretch_count*"]
reason = "four-phase request and acknowledge from the ring domain, synchronized by two flops in the core; the core's stretched synchronous reset clears the acknowledge's synchronizer, while the request's has no reset, so that a request still high when the reset ends is closed without a copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.config_acknowledge", "u_config.status_request", "u_config.config_missing", "partition_rst_n"]
gated_by = ["u_ring_reset_sync.stretch_count*"]
reason = "acknowledge, status request, configuration request level and core-reset level from the core, synchronized by two flops in the ring domain, which the ring's stretched synchronous reset clears"

# Held words, sampled only after a synchronized handshake
[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_*"]
reason = "the ring's configuration hold register stays unchanged from request to acknowledge, and the core copies it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_word", "u_config.status_framing_error", "u_config.status_readout"]
reason = "the core's status hold register stays unchanged while its request is high, and the ring copies it on the synchronized request"

# Scan inputs of the core chains in the functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane0.scan_in"]
modes = ["func"]
reason = "the functional mode holds scan_en at 0, so every scan flop captures D and the value of a core chain's scan input, which reaches only SI pins, never enters the core clock's logic; the constraints drop its setup check in this mode for that reason, and the shift mode times it at 100 MHz"

[power]
mode = "func"
macro_mw.fakeram_256x64 = 3.0
