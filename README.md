# Brampton-IFD

Brampton-IFD is the neighbor-cell interferer detector of an LTE/NR handset modem. It despreads the
pilot resource elements of four receive antennas against up to 16 hypotheses (8 neighbor cells with
2 transmit ports each), tests each for presence with wideband and per-RB GLRT statistics, cancels
the strongest present hypothesis and retests, up to 8 iterations a symbol, and writes a report frame
to the DSP memory. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as three levels: the lane
partition `ifd_lane` (placed four times), the decision partition `ifd_decision` and the top
`ifd_top`, with 24 SRAMs.

![Routed top level](doc/images/top_routed.png)

The picture is the routed top of the second clean build (run "Second clean build" in
runs/back_end.rst), drawn by the final stage's `flow/image.tcl` and scaled with ImageMagick. The four
lanes stand at the corners, the decision in the middle and the four sequence SRAMs under it, with the
top's logic in the spine and the channels. The routed lane and decision are in `doc/images/`.

## Targets and results

Figures come from the second clean build: one `make signoff` from a clean checkout at 525382a into an
empty build folder on a 15-core machine, with 6 threads for each partition and 8 for the top. It ran
every phase in one invocation (the builds, both respins and the respin top, the sign-off runs of all
six levels and the project's own checks) without a stop, and no run was repeated. Later commits
change documents and the pending list only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | lane PASS, decision PASS; top FAIL (port skew and two long-net slews; the static drop is a `tool:` row) | whole runs |
| Core clock, lane | setup and hold at least 0 at every corner | setup +16.6 ps, hold +18.2 ps | lane whole run |
| Core clock, decision | as above | setup +3.0 ps, hold +3.3 ps | decision whole run |
| Core clock, top | as above | setup +8.0 ps, hold +6.6 ps, pulse width met | top whole run |
| Port skew | port registers within 50 ps of the mean | lane 34.9 ps, decision 44.7 ps; top 54.4 ps at 11 of 216 port registers, the report registers | whole runs |
| Clock slew | at most 60 ps (TT) | lane 34.5 ps, decision 49.6 ps, top 53.4 ps | whole runs |
| Slew | at most 250 ps | partitions met; top 295.5 ps (SS) at `wire4385/A` and 261.3 ps at `u_lane3/scan_in[7]`, two long nets | whole runs |
| Mean register clock latency (SS) | plan's budget 300 ps in a partition | lane 457.9 ps, decision 510.9 ps behind the pin; top's sign-off mean 759.1 ps | latency files, top whole run |
| Flat timing across the hierarchy | setup and hold at least 0 | setup +3.0 ps (SS); hold -9.8 ps (FF) from the top's `u_pilot` into `u_lane3` | `flat_timing.tcl` |
| SRAM clock lead | 15 to 50 ps ahead of their registers (20 to 30 ps when this build ran) | lane 16.4 to 36.9 ps, decision 22.3 to 32.2 ps, top 18.7 to 48.7 ps (SS) | `targets.py` |
| Spare cells | 2% of cell area, every instance within 15 um of a group | 2.07%, 2.38%, 4.20%; no instance beyond 15 um (worst 9.6, 10.7 and 12.3 um) | `targets.py` |
| SLVT share | at most 35% of cells | 1.0%, 4.2%, 0.7% | `targets.py` |
| Static IR drop | 2% in all, 1% a level | lane 0.58%, decision 0.41%; top 1.05% (VDD) and 1.14% (VSS) in the command's model, which puts each partition's power on one node (a `tool:` row); `scripts/top_ir.tcl` 0.46% at the top's own cells, 0.76% at a lane's pins with the lane's own drop | whole runs, `top_ir.tcl` |
| Power | workload at 1.0 GHz | lane 47.3 mW, decision 34.8 mW, top 252.3 mW in all | whole runs |
| Worst-case round | at most 24,000 cycles | 17,512 cycles | top bench |
| Decision turnaround | at most 12 cycles | 7 cycles | decision bench, `targets.py` |
| Cells | about 114,000 (estimate) | 219,319 synthesized (4 x 45,405 + 24,572 + 13,127) | whole runs |
| Scan shift, four-state reset | every chain shifts, no unknown control output after reset | every chain shifts at every level (8, 8 and 9 chains; every scan and spare flop on a chain), and no scan input or partition scan output reaches anything but the chain; four-state pass at all three levels | `scan_shift`, `four_state_sim` |
| Benches, coverage, mutants, gate-level simulation, equivalence | sign-off limits | pass at every level of both revisions | whole runs |

Every timing and power figure that passes through an SRAM is an estimate, since the kit gives the
SRAMs a typical view only.

| Respin | Verdict | Open |
|---|---|---|
| lane rounding | OPEN | `frozen`: 2 M1 changes, a new access via on one guard net and a moved one on a carry-in pin |
| decision sticky bit | OPEN | `frozen`: 5 M1 changes, where the router takes other access points on rerouted nets |
| respin top | FAIL | `frozen` passes against the base top; the base top's two failures, and open on the respun partitions' runs (`levels`) |

The layer comparison through M1 (`scripts/layer_compare.py`) is not empty at any level: the lane
shows 2 XOR polygons on M1 and 4 on V1, the decision 4 on M1 and 16 on V1, and the top 12 on M1 and
32 on V1, counts equal to the partitions' own (4 lanes x 2 + 4 on M1, 4 x 4 + 16 on V1).

## After the second clean build

Four changes followed the run, and none of them has been through a clean build yet.

- The timing ECO balances the clock tree's branches on the extracted wires. The top's 449 ungated
  registers, which hold nearly every port register, had come 39 ps after the mean of the core
  clock's registers, behind a chain of four delay buffers that the clock tree stage had set on
  placement estimates. The ECO now takes out as many of such a chain's buffers as bring a branch
  that lies more than 20 ps late nearest the mean.
- The ECO's slew repairs cut nets to 150 um and run once more on the new global routes, since a
  rerouted 185 um net had moved from 150 to 296 ps of slew with its layers.
- The ECO repairs hold into the partitions against 25 ps of uncertainty at their clock pins rather
  than 8 ps, for the 16.4 ps by which flat timing read a lane input worse than the lane's view.
- The SRAM clock lead window is 15 to 50 ps. Sign-off timing of every path into and out of the 24
  SRAMs at SS and FF put the upper end at 60.2 ps (50.2 ps with 10 ps of setup margin into the
  decision's SRAMs), and every SRAM met at the leads of this build (runs record *SRAM clock lead
  window*).

These ran at 419b9f1 on a copy of this build's routed top (both ECO rounds and the final stage, 8
threads), with the partitions as built. The top's whole sign-off run on that database passed 28
checks, DRC and LVS among them, with port skew 33.8 ps, worst slew 225.8 ps, setup +18.2 ps, hold
+19.7 ps and clock slew 53.8 ps. `ir` stayed OPEN on its `tool:` row, and `record` failed, because
that run's checkout held the first clean build's `runs/signoff.csv` (1,308 excepted endpoints),
while this repository's holds the second clean build's 1,284, which the trial gave too. The verdict
was therefore SIGNOFF FAIL, and the top is not signed off until a clean build repeats it. Flat timing passed (+3.0 ps setup, +3.3 ps hold, both inside the
decision), and the targets script measured the top's SRAM leads at 20.1 to 39.7 ps (runs record
*Back end*, section *Top ECO trial after the second clean build*). Run alone on the partitions'
ECO inputs, the balance step took nothing out; the length cut and the slew repair on the global
routes were not tried on the partitions.

## Status

Closed: the specification (doc/plan.rst), the interface specification (doc/interface.rst), the
integration notes (doc/integration.rst) and the review table (doc/design_review.rst); the bit-exact
reference model and its cases; the full RTL at every level, frozen at 545218a except the top's
configuration transfer after a core reset (c758536, with the failing bench run as its reason);
self-checking benches with coverage and mutants at every level, including each reset alone in
mid-traffic with an access in the first cycle after it; constraints by level and mode; one
uninterrupted `make signoff` from a clean checkout that builds every level at full size with all 24
SRAMs through clock tree, routing with no router violation, timing ECO on the extracted wires, fill,
GDS and hand-off views (LEF, Liberty of three corners, netlist, SPEF, SDC), both respins as Python
scripts on the routed partitions and the respin top with the respun partitions' views, and judges
them; CI (`.ci/run`, 1,035 s on this machine at 525382a beside the partitions' builds, and about
960 s at 0510bc1 beside the top's sign-off run).

Signed off: the lane and the decision (SIGNOFF PASS). Not signed off, each in `signoff/pending` with
its figure and cause:

- the top, FAIL on two checks that no pending row covered when the run began. Port skew: the report
  registers arrive 54 to 60 ps after the mean of the core clock's registers at SS (50 ps allowed;
  40.7 ps in the first clean build). The clock tree stage hangs them on port leaves tapped on
  placement estimates, and the routed leaves came 41 and 50 ps late with no net of the right arrival
  near them; a faster leaf threshold voltage in the final stage and an ECO re-tap with delay stages
  were tried on copies of the routed top and missed (50.4 ps on the flow's extraction with setup at
  -4.1 ps, and 51.9 ps at sign-off). Slew: two nets of 130 and 185 um from their drivers read 261 and
  296 ps, which the ECO's slew repair sized on straight-line estimates (a copy of the same flow at 4
  threads passed). The spare-flop clock and scan-enable slews of the first clean build are gone
  (spare chain sites and the spare-net step). The static drop stays a `tool:` row, tried again in
  this build with the same figures: the command puts each partition's whole power on one node at its
  middle; `scripts/top_ir.tcl` stands in. The port skew and the slews are fixed in the flow since
  (see above);
- the rounding respin of the lane and the sticky-bit respin of the decision, each on `frozen` alone
  (2 and 5 M1 changes: OpenROAD's detailed router picks a pin's access point as it routes, so a
  rerouted net may move a via on M1; three ways tried across the builds: routed stubs in the base,
  the status spare group wired in the base, and `detailed_route -no_pin_access`);
- the respin top, on what its partitions and its base top leave open;
- the project's own checks: scan shift, four-state reset, the negative tests, the top's own static
  drop and the targets script's floorplan, spare, SLVT, turnaround and idle-power targets pass; flat
  timing (hold -9.8 ps), the SRAM clock lead (against the old window) and the layer comparisons fail. Each check was seen to fail on a bad input
  (`scripts/negative_tests`, and run record *Static drop of the top* for `scripts/top_ir.tcl`).

Flat timing was corrected in this revision: it had lost one half of every net that crosses a
partition edge and read the port budgets from another reference register; fixed, it passed on the
first clean build's databases (+5.2 ps setup, +4.2 ps hold) and finds a real 9.8 ps hold miss between
the top and a lane in the second (run record *Flat timing across the hierarchy*).

Neither revision is signed off at every level, so release 1.0 is not cut.

The block cancels and measures a neighbor cell correctly only while the cell's timing offset is
within 0.41 us at 30 kHz subcarrier spacing, or 0.82 us at 15 kHz, which is a channel turn of at
most 53 degrees per RB (design plan, section *Timing offset*). Beyond that range the cancel leaves
part of the interferer in the residual and its per-RB power reads low, 22 dB low at 1 us and
30 kHz, because this revision does not remove the phase slope before the 9-pilot estimate. The
model test of that case stays as an expected failure.

Weaknesses: the clock trees stay deep (458 ps in the lane and 511 ps in the decision at the slow
corner, against a budget of 300 ps), because the tree builder balances every gated bank and the
ungated branch against the deepest one with delay buffers, and it places every clock gate itself.
The partitions' timing views hold a lane's input hold check about 16 ps kinder than the flat path
behind the lane's delay chain. The cause in the view was not found, so the top's ECO repairs hold into
the partitions with 17 ps of extra uncertainty, a margin rather than a fix. Each ECO round rips up
and reroutes every signal wire, which moved the lane's setup by 51 ps in this build, so the last
misses are mended by threshold-voltage swaps in the final stage; it also moves the SRAM clock taps
that the ECO set on the wires of the round before, and long nets that the slew repair sized on
straight lines. The clock tree stage balances its branches on placement estimates, and the ECO corrects them on the
extracted wires only by taking delay buffers out, so a branch that comes early stays early.
The metal-only respins cannot hold M1, for the router's access points as above.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off: only
SIGNOFF PASS counts as signed off. The flow also needs OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, OpenROAD, Yosys with `read_slang`, KLayout (with its Python module in `$PYTHON_EXE`),
Icarus Verilog, Verilator and Python 3 with pytest and NumPy.

## Building and testing

| Command | What it does |
|---|---|
| `make` | every level to GDS with its hand-off views: GDS, LEF, Liberty of three corners, netlist, SPEF and the two mode SDCs in `build/LEVEL/` |
| `make place LEVEL=ifd_lane` | synthesis, floorplan, power grid, placement and reports of one level (`ifd_lane`, `ifd_decision`, `ifd_top`) |
| `make views LEVEL=ifd_lane` | clock tree, routing, two timing ECO rounds on the extracted wires, fill, GDS and views of one level |
| `make rounding-views`, `make sticky-views`, `make respin-top-views` | the lane's rounding respin and the decision's sticky-bit respin on their routed bases, and the respin top with their views, into `build/ifd_lane_rounding`, `build/ifd_decision_sticky` and `build/ifd_top_respin` |
| `make signoff` | `make`, both respins and the respin top, `signoff run` on every level of both revisions (partitions side by side, then the tops), and the project's own checks, the layer comparison of each level among them |
| `make own-checks` | the project's own checks alone: flat timing, scan shift, four-state reset simulation, targets, negative tests, the top's static drop |
| `make handoff` | collects every level's views and sign-off reports into `build/handoff/REVISION/LEVEL/` |
| `make check LEVEL=ifd_lane` | holds the placed level to its floorplan and scan targets |
| `python3 model/gen_cases.py` | regenerates the bench cases from the reference model (`model/gen_respin_cases.py` those of the respins) |
| `signoff run signoff/ifd_lane.toml --out build/signoff/ifd_lane` | the sign-off of one level |
| `bash .ci/run` | the test command: benches, coverage and mutants at every level, the lane through placement, the early constraint checks, the floorplan check and the model's tests |

`build/` holds every output and is never committed. The documents are in `doc/`, the run records in
`runs/`, the project's own checks in `scripts/`.
