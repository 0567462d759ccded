# Brampton-IFD

Brampton-IFD is the neighbor-cell interferer detector of an LTE/NR handset modem. It despreads the
pilot resource elements of four receive antennas against up to 16 hypotheses (8 neighbor cells with
2 transmit ports each), tests each for presence with wideband and per-RB GLRT statistics, cancels
the strongest present hypothesis and retests, up to 8 iterations a symbol, and writes a report frame
to the DSP memory. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as three levels: the lane
partition `ifd_lane` (placed four times), the decision partition `ifd_decision` and the top
`ifd_top`, with 24 SRAMs.

![Routed top level](doc/images/top_routed.png)

The picture is the routed top of the fifth clean build (run record *Back end*, section *Fifth
clean build*), drawn by the final stage's `flow/image.tcl` and scaled with ImageMagick. The four
lanes stand at the corners, the decision in the middle and the four sequence SRAMs under it, with the
top's logic in the spine and the channels. The routed lane and decision of the same build are in
`doc/images/`.

## Targets and results

Figures come from the fifth clean build: one `make signoff` from a clean checkout at 99e4f59 into an
empty build folder on a 15-core machine, with 6 threads for each partition and 8 for the top. It ran
every phase in one invocation (the builds, both respins and the respin top, the sign-off runs of all
six levels and the project's own checks) without a stop, and no run was repeated (run record
*Sign-off*, section *Fifth clean build*). Every recorded figure of all six levels repeats the fourth
clean build's (ab52f20), since no input of a flow stage changed between them. The commits after
99e4f59 change documents, records and the wording of the pending rows only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | lane, decision, lane rounding, decision sticky bit: PASS; top and respin top: OPEN on the static drop alone, a `tool:` row | whole runs |
| Core clock, lane | setup and hold at least 0 at every corner | setup +16.9 ps, hold +18.1 ps | lane whole run |
| Core clock, decision | as above | setup +1.2 ps, hold +3.3 ps | decision whole run |
| Core clock, top | as above | setup +10.5 ps, hold +16.6 ps, pulse width met | top whole run |
| Port skew | port registers within 50 ps of the mean | lane 35.2 ps, decision 44.0 ps, top 24.3 ps (functional mode) | whole runs |
| Clock slew | at most 60 ps (TT) | lane 32.2 ps, decision 48.5 ps, top 46.4 ps | whole runs |
| Slew | at most 250 ps | met at every level; top worst 216.4 ps (SS) | whole runs |
| Mean register clock latency (SS) | plan's budget 300 ps in a partition | lane 458.2 ps, decision 511.6 ps behind the pin; top's sign-off mean 736.2 ps | latency files, top whole run |
| Flat timing across the hierarchy | setup and hold at least 0 | setup +1.2 ps (SS), hold +3.3 ps (FF), both inside the decision | `flat_timing.tcl` |
| SRAM clock lead | 15 to 50 ps ahead of their registers | lane 16.0 to 36.9 ps, decision 22.8 to 32.6 ps, top 17.6 to 30.5 ps (SS) | `targets.py` |
| Spare cells | 2% of cell area, every instance within 15 um of a group | 2.07%, 2.38%, 4.14%; no instance beyond 15 um (worst 9.6, 10.7 and 12.6 um) | `targets.py` |
| SLVT share | at most 35% of cells | 0.9%, 4.2%, 0.6% | `targets.py` |
| Static IR drop | 2% in all, 1% a level | lane 0.58%, decision 0.41%; top 1.05% (VDD) and 1.14% (VSS) in the command's model, which puts each partition's power on one node (a `tool:` row); `scripts/top_ir.tcl` 0.53% at the top's own cells, 0.77% at a lane's pins with the lane's own drop | whole runs, `top_ir.tcl` |
| Power | workload at 1.0 GHz | lane 47.3 mW, decision 34.8 mW, top 252.3 mW in all | whole runs |
| Idle power | standard cells idle (clocks running, no pilot symbol) at most 15% of full load | 6.0% (6.763 against 112.743 mW, on the netlists) | `targets.py` |
| Worst-case round | at most 24,000 cycles | 17,512 cycles | top bench |
| Decision turnaround | at most 12 cycles | 7 cycles | decision bench, `targets.py` |
| Cells | about 114,000 (estimate) | 219,319 synthesized (4 x 45,405 + 24,572 + 13,127) | whole runs |
| Scan shift, four-state reset | every chain shifts, no unknown control output after reset | every chain shifts at every level (8, 8 and 9 chains; every scan and spare flop on a chain; top chains up to 3,685 flops through the partitions), and four-state pass at all three levels | `scan_shift`, `four_state_sim` |
| Benches, coverage, mutants, gate-level simulation, equivalence | sign-off limits | pass at every level of both revisions | whole runs |

Every timing and power figure that passes through an SRAM is an estimate, since the kit gives the
SRAMs a typical view only.

| Respin | Verdict | Notes |
|---|---|---|
| lane rounding | PASS | no cell added or moved; 4 nets rerouted; `frozen` passes with every layer through M1 |
| decision sticky bit | PASS | 6 spare gates of the status group wired in the base; `frozen` passes; the ECO log counts no `VIA12` new or gone |
| respin top | OPEN on the static drop alone (`tool:` row) | the base top's database with the respun partitions' views; `frozen` and `levels` pass |

The layer comparison through M1 (`scripts/layer_compare.py`, KLayout XOR of the base and respin GDS)
finds no difference on any layer through M1, nor on the threshold-voltage and boundary layers, at any of
the three levels.

## Status

Closed: the specification (doc/plan.rst), the interface specification (doc/interface.rst), the
integration notes (doc/integration.rst) and the review table (doc/design_review.rst); the bit-exact
reference model and its cases; the full RTL at every level, frozen at 545218a except the top's
configuration transfer after a core reset (c758536, with the failing bench run as its reason);
self-checking benches with coverage and mutants at every level, including each reset alone in
mid-traffic with an access in the first cycle after it; constraints by level and mode; one
uninterrupted `make signoff` from a clean checkout that builds every level at full size with all 24
SRAMs through clock tree, routing with no router violation, timing ECO on the extracted wires, fill,
GDS and hand-off views (LEF, Liberty of three corners written one session a corner, netlist, SPEF,
SDC), both respins as Python scripts on the routed partitions and the respin top with the respun
partitions' views, and judges them; CI (`.ci/run`, 1,111 s on this machine at 99e4f59 beside the
partitions' builds of the fifth clean build).

Signed off (SIGNOFF PASS): the lane, the decision, the lane's rounding respin and the decision's
sticky-bit respin. Open, each in `signoff/pending` with its figure and cause:

- the top and the respin top, on the static drop alone (`ir`, a `tool:` row): the command puts each
  partition's whole power on one node at its middle, so `u_lane3` reads 1.054% (VDD) and 1.141% (VSS)
  there against 1% a level; tried again in every clean build with signoff 1.6d, the fifth included,
  with the same figures. `scripts/top_ir.tcl` stands in: it spreads each partition's current over its
  own supply vias from its own power report, adds the partition's own drop, and passes with at
  most 3.36 mV (0.53%) at the top's own cells and 4.83 mV (0.77%) at a lane's pins, against 6.3 and
  12.6 mV. It was seen to fail on a bad input (run record *Static drop of the top*).

The project's own checks in the fifth clean build: flat timing, scan shift, four-state reset
simulation, targets (74), negative tests, the top's static drop and the three layer comparisons all
passed, run by the same `make signoff`. Each check was seen to fail on a bad input
(`scripts/negative_tests`, and run record *Static drop of the top* for `scripts/top_ir.tcl`).

## Release 1.0

Release 1.0 is the commit whose message begins "Release 1.0"; its flow inputs are those of
99e4f59. It holds both revisions at every level: the lane, the decision and both respins signed off (SIGNOFF PASS), and the top and the respin top open on the static drop
alone, a `tool:` row with the project's own analysis passing in its place. The release is cut from
the routed databases of the fifth clean build; `make signoff` rebuilds them and `make handoff`
collects the views and reports into `build/handoff/`. `signoff run --release` was not run, since it
allows no open item and the tops have one.

The block cancels and measures a neighbor cell correctly only while the cell's timing offset is
within 0.41 us at 30 kHz subcarrier spacing, or 0.82 us at 15 kHz, which is a channel turn of at
most 53 degrees per RB (design plan, section *Timing offset*). Beyond that range the cancel leaves
part of the interferer in the residual and its per-RB power reads low, 22 dB low at 1 us and
30 kHz, because this revision does not remove the phase slope before the 9-pilot estimate. The
model test of that case stays as an expected failure.

Weaknesses: the clock trees stay deep (458 ps in the lane and 512 ps in the decision at the slow
corner, against the plan's budget of 300 ps), because the tree builder balances every gated bank and
the ungated branch against the deepest one with delay buffers, and it places every clock gate itself.
The partitions' timing views hold a lane's input hold check about 16 ps kinder than the flat path
behind the lane's delay chain. The cause in the view was not found, so the top's ECO repairs hold into
the partitions with 17 ps of extra uncertainty, a margin rather than a fix. Each ECO round rips up
and reroutes every signal wire, which moved the lane's setup by 46 ps in this build (+7.1 ps before
the first round, -39.3 ps before the second), so the last misses are mended by threshold-voltage
swaps in the final stage; it also moves the SRAM clock taps that the ECO set on the wires of the
round before. The clock tree stage balances its branches on placement estimates, and the ECO corrects
them on the extracted wires only by taking delay buffers out, so a branch that comes early stays
early. The ECO's clock-leaf step hangs far registers on a buffer of their own when their slew passes
62 ps at SS; this adds clock buffers that the tree stage did not plan. The decision's setup margin is
1.2 ps at SS at sign-off. Four mutants survive the lane's runs and each is explained in the cases'
notes as unobservable at the interfaces.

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
| `make signoff` | `make`, both respins and the respin top, `signoff run --release` on every level of both revisions (partitions side by side, then the tops) beside a partial run of each that records its figures, and the project's own checks |
| `make own-checks` | the project's own checks alone, four at a time: flat timing of both revisions, the view comparison, scan shift, four-state reset simulation, the state assertions, targets, negative tests, the top's static drop of both revisions and the three layer comparisons |
| `make handoff` | collects every level's views and sign-off reports into `build/handoff/REVISION/LEVEL/` |
| `make check LEVEL=ifd_lane` | holds the placed level to its floorplan and scan targets |
| `python3 model/gen_cases.py` | regenerates the bench cases from the reference model (`model/gen_respin_cases.py` those of the respins) |
| `signoff run signoff/ifd_lane.toml --out build/signoff/ifd_lane` | the sign-off of one level |
| `bash .ci/run` | the test command: benches, coverage and mutants at every level, the lane through placement, the early constraint checks, the floorplan check, the state assertions and the model's tests |

`build/` holds every output and is never committed. The documents are in `doc/`, the run records in
`runs/`, the project's own checks in `scripts/`.
