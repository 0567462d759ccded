# Brampton-IFD

Brampton-IFD is the neighbor-cell interferer detector of an LTE/NR handset modem. It despreads the
pilot resource elements of four receive antennas against up to 16 hypotheses (8 neighbor cells with
2 transmit ports each), tests each for presence with wideband and per-RB GLRT statistics, cancels
the strongest present hypothesis and retests, up to 8 iterations a symbol, and writes a report frame
to the DSP memory. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as three levels: the lane
partition `ifd_lane` (placed four times), the decision partition `ifd_decision` and the top
`ifd_top`, with 24 SRAMs.

![Routed top level](doc/images/top_routed.png)

The picture is the routed top of the clean build (run "Clean build" in runs/back_end.rst), drawn
by the final stage's `flow/image.tcl` and scaled with ImageMagick. The four lanes stand at the
corners, the decision in the middle and the four sequence SRAMs under it, with the top's logic in
the spine and the channels. The routed lane and decision are in `doc/images/`.

## Targets and results

Figures come from the clean build: `make signoff` from a clean checkout at 2bef75c into an empty
build folder on a 15-core machine, with 6 threads for each partition and 8 for the top. It was
stopped once after both partitions' final stages, for a new hold step in the final stage, and
started again at 37efe0d; the top was built once, at 37efe0d, and the partitions' earlier stages
kept their databases since their inputs were unchanged. Its sign-off runs are those of
`make signoff-LEVEL` (recorded in runs/signoff.csv), and two of them were repeated by hand: the
decision's, whose first run read a pending row that had been removed once the item passed, and the
respin top's, whose first run read its static drop before the sticky-bit respin's run had ended
(runs/signoff.rst, section *Clean build*). After the first of these stops, make did not go on to
its later phases, so the sticky-bit respin's run, both tops' runs and the project's own checks in
`scripts/` were run by their own make targets on the databases that `make signoff` built. After
37efe0d the documents and the pending list changed, `scripts/handoff.mk` stopped refusing every
level's SPEF and GDS by date (the flow writes both before the final database by design), and the
ECO gained the spare-net step described under Status, which is not in these figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | lane PASS, decision PASS; top OPEN (spare-flop slew and the command's static-drop model) | whole runs |
| Core clock, lane | setup and hold at least 0 at every corner | setup +16.3 ps, hold +18.3 ps | lane whole run |
| Core clock, decision | as above | setup +5.2 ps, hold +4.2 ps | decision whole run |
| Core clock, top | as above | setup +20.1 ps, hold +19.5 ps, pulse width met | top whole run |
| Port skew | port registers within 50 ps of the mean | lane 34.4 ps, decision 44.7 ps, top 40.7 ps | whole runs |
| Clock slew | at most 60 ps (TT) | lane 32.8 ps, decision 48.5 ps; top 290.9 ps at 1 of 3727 pins, the spare flop `spare_eco_1_sdfhx1` | whole runs |
| Slew | at most 250 ps | partitions met; top 371.9 ps (SS) at 3 pins of two spare flops in the channel above the decision | whole runs |
| Mean register clock latency (SS) | plan's budget 300 ps in a partition | lane 458 ps, decision 513 ps behind the pin; top's own registers 729 ps | latency files |
| Flat timing across the hierarchy | setup and hold at least 0 | setup -12.3 ps (func, SS), hold -17.3 ps (FF), shift setup met | `flat_timing.tcl` |
| SRAM clock lead | 20 to 30 ps ahead of their registers | lane 16.7 to 37.0 ps, decision 18.5 to 29.0 ps, top 19.5 to 34.8 ps (SS) | `targets.py` |
| Spare cells | 2% of cell area, every instance within 15 um of a group | 2.07%, 2.38%, 4.30%; no instance beyond 15 um (worst 9.6, 10.7 and 12.5 um) | `targets.py` |
| SLVT share | at most 35% of cells | 0.9%, 4.3%, 0.6% | `targets.py` |
| Static IR drop | 2% in all, 1% a level | lane 0.58%, decision 0.41%; top 1.05% (VDD) and 1.14% (VSS) in the command's model, which puts each partition's power on one node (a `tool:` row); `scripts/top_ir.tcl` 0.53% at the top's own cells, 0.77% at a lane's pins with the lane's own drop | whole runs, `top_ir.tcl` |
| Power | workload at 1.0 GHz | lane 47.3 mW, decision 34.8 mW, top 252.3 mW in all | whole runs |
| Worst-case round | at most 24,000 cycles | 17,512 cycles | top bench |
| Decision turnaround | at most 12 cycles | 7 cycles | decision bench, `targets.py` |
| Cells | about 114,000 (estimate) | 219,319 synthesized (4 x 45,405 + 24,572 + 13,127) | whole runs |
| Scan shift, four-state reset | every chain shifts, no unknown control output after reset | every chain shifts at every level (8, 8 and 9 chains), and no scan input or partition scan output reaches anything but the chain; four-state pass at all three levels | `scan_shift`, `four_state_sim` |
| Benches, coverage, mutants, gate-level simulation, equivalence | sign-off limits | pass at every level of both revisions | whole runs |

Every timing and power figure that passes through an SRAM is an estimate, since the kit gives the
SRAMs a typical view only.

| Respin | Verdict | Open |
|---|---|---|
| lane rounding | OPEN | `frozen`: 2 M1 changes, a new access via on one guard net and a moved one on a carry-in pin |
| decision sticky bit | OPEN | `frozen`: 3 M1 changes, where the router takes other access points on rerouted nets |
| respin top | OPEN | `frozen` passes against the base top; open on the respun partitions' runs (`levels`) and the base top's items |

The layer comparison through M1 (`scripts/layer_compare.py`) is not empty at any level: the lane
shows 2 XOR polygons on V1, the decision 4 on M1 and 9 on V1, and the top the partitions' own (4 on
M1, 17 on V1).

## Status

Closed: the specification (doc/plan.rst), the interface specification (doc/interface.rst), the
integration notes (doc/integration.rst) and the review table (doc/design_review.rst); the bit-exact
reference model and its cases; the full RTL at every level, frozen at 545218a except the top's
configuration transfer after a core reset (c758536, with the failing bench run as its reason);
self-checking benches with coverage and mutants at every level, including each reset alone in
mid-traffic with an access in the first cycle after it; constraints by level and mode; the clean
build of every level at full size with all 24 SRAMs through clock tree, routing with no router
violation, timing ECO on the extracted wires, fill, GDS and hand-off views (LEF, Liberty of three
corners, netlist, SPEF, SDC) at every level, collected by `make handoff`; both respins as Python
scripts on the routed partitions, and the respin top with the respun partitions' views; CI
(`.ci/run`, 1,051 s on this machine at 659ffa6 with nothing else running, and 1,092 s at 2c08f47 beside the tops' sign-off runs).

Signed off: the lane and the decision (SIGNOFF PASS). Open, each in `signoff/pending` with its
figure and cause:

- the top, on three items. The clock slew of `spare_eco_1_sdfhx1` (290.9 ps at TT against 60 ps)
  and the scan-enable slew of it and of `spare_14_13_sdfhx1` (up to 371.9 ps at SS against
  250 ps): both spares lie in the channel above the decision, which holds no register and no
  scan-enable buffer, and their nets run 217 to 284 um round the decision from drivers 140 um
  away, while the ECO's slew repair sizes new nets on straight-line estimates. The ECO now moves such
  spares to the nearest scan-enable net and clock leaf (5fb8651, after the clean build); a trial on a
  copy of the routed top passed `clocks` and left one miss, the new spare's scan-chain link to a
  flop below the decision (750 ps at its SI), so `make` at the current commit rebuilds every
  level's ECO and differs from the clean build's figures above. The static drop
  stays a `tool:` row, tried again on this build with the same figures: the command puts each
  partition's whole power on one node at its middle; `scripts/top_ir.tcl` stands in and passes;
- the decision's second ECO round, which stops on an OpenROAD crash in `repair_timing` (four
  variants tried, runs/back_end.rst), so the first round's database goes on, and the final stage
  mends its last hold miss by three threshold-voltage swaps;
- the rounding respin of the lane and the sticky-bit respin of the decision, each on `frozen`
  alone (2 and 3 M1 changes: OpenROAD's detailed router picks a pin's access point as it routes,
  so a rerouted net may move a via on M1; three ways tried across the builds: routed stubs in the
  base, the status spare group wired in the base, and `detailed_route -no_pin_access`);
- the respin top, on what its partitions and its base top leave open;
- the project's own checks: scan shift, four-state reset, the negative tests, the top's own static
  drop and the targets script's floorplan, spare, SLVT and turnaround targets pass; flat timing,
  the SRAM clock lead and the layer comparisons fail. Each check was seen to fail on a bad input
  (`scripts/negative_tests`, and run record *Static drop of the top* for `scripts/top_ir.tcl`).

Neither revision is signed off at every level, so release 1.0 is not cut.

The block cancels and measures a neighbor cell correctly only while the cell's timing offset is
within 0.41 us at 30 kHz subcarrier spacing, or 0.82 us at 15 kHz, which is a channel turn of at
most 53 degrees per RB (design plan, section *Timing offset*). Beyond that range the cancel leaves
part of the interferer in the residual and its per-RB power reads low, 22 dB low at 1 us and
30 kHz, because this revision does not remove the phase slope before the 9-pilot estimate. The
model test of that case stays as an expected failure.

Weaknesses: the clock trees stay deep (458 ps in the lane and 513 ps in the decision at the slow
corner, against a budget of 300 ps), because the tree builder balances every gated bank and the
ungated branch against the deepest one with delay buffers, and it places every clock gate itself;
this is most of the flat-timing miss. Each ECO round rips up and reroutes every signal wire, which
moves slack by up to 46 ps, so the last misses are mended by threshold-voltage swaps in the final
stage. The SRAM clock taps are set in the ECO from the extracted wires of the round before, so the
reroute moves them again. The ECO's second round reads a SPEF in which the SRAM tap delay nets
share their names with their buffers, so 68 SPEF nodes go unannotated there in the decision (the final stage
renames such nets before it extracts). The metal-only respins cannot hold M1, for the router's
access points as above.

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
