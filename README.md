# Brampton-IFD

Brampton-IFD is the neighbor-cell interferer detector of an LTE/NR handset modem. It despreads the
pilot resource elements of four receive antennas against up to 16 hypotheses (8 neighbor cells with
2 transmit ports each), tests each for presence with wideband and per-RB GLRT statistics, cancels
the strongest present hypothesis and retests, up to 8 iterations a symbol, and writes a report frame
to the DSP memory. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as three levels: the lane
partition `ifd_lane` (placed four times), the decision partition `ifd_decision` and the top
`ifd_top`, with 24 SRAMs.

![Routed top level](doc/images/top_routed.png)

The picture is the routed top of the release build (run "Release build" in runs/back_end.rst),
drawn by the final stage's `flow/image.tcl` and scaled with ImageMagick. The four lanes stand at the
corners, the decision in the middle and the four sequence SRAMs under it, with the top's logic in
the spine and the channels. The routed lane and decision are in `doc/images/`.

## Targets and results

Figures come from the release build, which rebuilt every level with `make` into an empty build
folder on this machine from c54e8f7 on, restarted from the stage that changed for each fix in
runs/back_end.rst, section *Release build*. The partitions' stages last ran at baa0f1c. The final
stage changed after that (resizes from the swap step undone, 09bcfa7), and only the top's final stage
and views were run with it, so `make` at the current commit runs the partitions' final stages
again, which applied no swap. The decision's second ECO round always runs again, stops on the same
crash and keeps the first round's database. The figures come from the `make signoff-LEVEL` runs of
`make signoff` on those databases (recorded in runs/signoff.csv) and from the project's own checks
in `scripts/`.
One `make signoff` from a clean checkout, start to end, has not been run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | lane PASS; decision FAIL on clock slew at 2 pins (62.4 ps against 60 ps), now a pending row; top and respin top not signed off (whole runs: see below) | whole runs |
| Core clock, lane | setup and hold at least 0 at every corner | setup +39.8 ps, hold +18.0 ps | lane whole run |
| Core clock, decision | as above | setup +14.0 ps, hold +1.6 ps | decision whole run |
| Core clock, top | as above | setup -2.4 ps (func, SS) on one scan-chain hop between lanes, hold met; minimum pulse width -40.6 ps at one spare flop's clock pin | top whole run |
| Port skew | port registers within 50 ps of the mean | lane 35.9 ps, decision 44.6 ps, top within the limit | whole runs |
| Clock slew | at most 60 ps (TT) | lane 31.6 ps; decision 62.4 ps at 2 pins of one leaf; top 438.8 ps at 9 pins, worst two spare flops | whole runs |
| Mean register clock latency (SS) | plan's budget 300 ps in a partition | lane 437 ps, decision 498 ps | whole runs |
| Flat timing across the hierarchy | setup and hold at least 0 | not measured: the check needs the top's whole sign-off run, which had not ended, so it fails | `flat_timing.tcl` |
| SRAM clock lead | 20 to 30 ps ahead of their registers | lane 15.2 to 35.5 ps, decision 3.5 to 28.4 ps (slow); top not measured, for the same reason | `targets.py` |
| Spare cells | 2% of cell area, every instance within 15 um of a group | 2.07%, 2.37%, 4.11%; no instance beyond 15 um (worst 9.6, 10.7 and 14.6 um) | `targets.py` |
| Static IR drop | 2% in all, 1% a level | lane 0.58%, decision 0.41%; top 1.05% (VDD) and 1.14% (VSS) in the command's model, which puts each partition's power on one node (a `tool:` row) | whole runs |
| Power | workload at 1.0 GHz | lane 47.3 mW, decision 34.9 mW | whole runs |
| Worst-case round | at most 24,000 cycles | 17,512 cycles | top bench |
| Decision turnaround | at most 12 cycles | 7 cycles | decision bench |
| Cells | about 114,000 (estimate) | 219,400 synthesized (4 x 45,405 + 24,572 + 13,119) | whole runs |
| Scan shift, four-state reset | every chain shifts, no unknown control output after reset | every chain shifts at every level (8, 8 and 9 chains); four-state pass at all three levels | `scan_shift`, `four_state_sim` |
| Benches, coverage, mutants, gate-level simulation | sign-off limits | pass at both partitions and both partition respins | whole runs |

Every timing and power figure that passes through an SRAM is an estimate, since the kit gives the
SRAMs a typical view only.

| Respin | Verdict | Open |
|---|---|---|
| lane rounding | OPEN | `frozen`: 2 M1 changes, a new via on one guard net and a moved access via on a carry-in pin |
| decision sticky bit | FAIL on the base's clock slew (now pending), OPEN on `frozen` | `frozen`: 3 M1 changes, where the router takes other access points on rerouted nets |
| respin top | not signed off; every check that had ended passed but slack, clocks, electrical and ir (pending rows) | `frozen` passes against the base top; open on the respun partitions' runs (`levels`) and the base top's items |

The layer comparison through M1 (`scripts/layer_compare.py`) is not empty at either partition: the
lane shows 3 XOR polygons on M1 and 4 on V1 near (96.4 88.7), and the decision 3 on M1 and 9 on V1.

## Status

Closed: the specification (doc/plan.rst), the interface specification (doc/interface.rst), the
integration notes (doc/integration.rst) and the review table (doc/design_review.rst); the bit-exact
reference model and its cases; the full RTL at every level, frozen at 545218a except the top's
configuration transfer after a core reset (c758536, with the failing bench run as its reason);
self-checking benches with coverage and mutants at every level, including each reset alone in
mid-traffic with an access in the first cycle after it; constraints by level and mode; the release
build of every level at full size with all 24 SRAMs through clock tree, routing with no router
violation, timing ECO on the extracted wires, fill, GDS and hand-off views (LEF, Liberty of three
corners, netlist, SPEF, SDC) at every level; both respins as Python scripts on the routed
partitions, and the respin top with the respun partitions' views; CI.

Signed off: the lane (SIGNOFF PASS). Open, each in `signoff/pending` with its figure and cause:

- the decision, on clock slew at 2 clock pins (62.4 ps against 60 ps at TT), where the tree builder
  left the leaf buffer `clkbuf_2_1_0_u_table/_15973_` 29 to 44 um from all 15 registers that it
  clocks; its whole run ended FAIL since the row was listed after the run. The decision's second
  ECO round stops on an OpenROAD crash in `repair_timing` (signal 11 in
  `grt::GlobalRouter::addDirtyNet`), so the first round's database is kept, with setup +14.0 ps and
  hold +9.2 ps on its extracted wires;
- the top: timing and port skew now pass; it is open on the clock slew of spare flops (438.8 ps at
  `spare_14_13_sdfhx1/CLK`), with the pulse-width and slew misses that follow, because the common
  spare step of the clock tree stage moves a spare flop to the nearest leaf of other registers
  however far, after the top's own step had put it on a nearer leaf; on `levels` (the decision);
  and on the static drop, where the command puts each partition's whole power on one node (a
  `tool:` row, tried again in this run with the same figures; `scripts/top_ir.tcl` stands in). It
  also misses setup by 2.4 ps in the functional mode on `u_lane1/scan_out[0]` to
  `u_lane2/scan_in[0]`, a scan-chain hop that the functional constraints time because the lane's
  view has a setup arc at `scan_in`; the reason the constraints give for dropping the setup checks
  of the top's own scan inputs holds for these pins too, but the exception was not added, since it
  would rebuild the top. The final stage's swaps had reached +8.3 ps only by resizing a cell into
  its neighbour (an overlap and an M1 short in the run before), and resizes are now undone.
  Every other check of its whole run that had ended passed (DRC was still running when this was
  written);
- the rounding respin of the lane: every check passes but `frozen` (2 M1 changes);
- the sticky-bit respin of the decision: every check but `frozen` (3 M1 changes, against 7 in the
  closure build, since the base now wires the status spare group) and its base's clock slew;
- the respin top: open on what its partitions and its base top leave open;
- the project's own checks: four-state reset, the negative tests and the targets script's
  floorplan, spare and SLVT targets pass; flat timing, the SRAM clock lead and the layer comparisons fail, the scan shift simulation passes at every level, and the top's own static-drop analysis (`scripts/top_ir.tcl`) was not run on this build. Each check was seen to fail on a bad input
  (`scripts/negative_tests`, and run record *Static drop of the top* for `scripts/top_ir.tcl`).

Neither revision is signed off at every level, so release 1.0 is not cut.

The block cancels and measures a neighbor cell correctly only while the cell's timing offset is
within 0.41 us at 30 kHz subcarrier spacing, or 0.82 us at 15 kHz, which is a channel turn of at
most 53 degrees per RB (design plan, section *Timing offset*). Beyond that range the cancel leaves
part of the interferer in the residual and its per-RB power reads low, 22 dB low at 1 us and
30 kHz, because this revision does not remove the phase slope before the 9-pilot estimate. The
model test of that case stays as an expected failure.

Weaknesses: the clock trees stay deep (437 ps in the lane and 498 ps in the decision at the slow
corner, against a budget of 300 ps), because the tree builder balances every gated bank and the
ungated branch against the deepest one with delay buffers, and it places every clock gate itself.
Each ECO round rips up and reroutes every signal wire, which moves slack by up to 30 ps, so the
last setup misses are mended by threshold-voltage swaps in the final stage, which cannot mend hold.
The SRAM clock taps are set in the ECO from the extracted wires of the round before, so the reroute
moves them again, and with the decision's second round lost three of its SRAMs lead by less than
20 ps. The metal-only respins cannot hold M1: OpenROAD's detailed router picks a pin's access point
as it routes, so every rerouted net may move a via on M1.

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
