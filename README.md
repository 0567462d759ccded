# Brampton-IFD

Brampton-IFD is the neighbor-cell interferer detector of an LTE/NR handset modem. It despreads the
pilot resource elements of four receive antennas against up to 16 hypotheses (8 neighbor cells with
2 transmit ports each), tests each for presence with wideband and per-RB GLRT statistics, cancels
the strongest present hypothesis and retests, up to 8 iterations a symbol, and writes a report frame
to the DSP memory. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as three levels: the lane
partition `ifd_lane` (placed four times), the decision partition `ifd_decision` and the top
`ifd_top`, with 24 SRAMs.

![Routed top level](doc/images/top_routed.png)

The picture is the routed top of the closure build (run "Closure build" in runs/back_end.rst, final
stage at 68e7f8c), drawn by the final stage's `flow/image.tcl` and scaled with ImageMagick. The four
lanes stand at the corners, the decision in the middle and the four sequence SRAMs under it, with
the top's logic in the spine and the channels. The routed lane and decision are in `doc/images/`.

## Targets and results

A release build, started at c54e8f7, is rebuilding every level with the fixes listed in
runs/back_end.rst (section *Release build*); until its sign-off runs are recorded here, the table
below gives the closure build's figures.


Figures come from the closure build, which rebuilt every level into an empty build folder (lane and
decision from ed8e676 to 68e7f8c, the top synthesized from the RTL of c758536 and built from c70ef45
to f536308; runs/back_end.rst, section
*Closure build*), from a whole `signoff run` of each level on it, and from the project's own checks
in `scripts/` on the same databases.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | lane PASS; decision OPEN (spare-flop clock slew); top FAIL on rows made stale by the rebuild, otherwise open on hold, port skew, clock and scan-enable slew and the tool's static drop | whole runs |
| Core clock, lane | setup and hold at least 0 at every corner | setup +38.9 ps, hold +17.7 ps | lane whole run |
| Core clock, decision | as above | setup +7.4 ps, hold +15.3 ps | decision whole run |
| Core clock, top | as above | setup +6.5 ps; hold -6.3 ps at the fast corner on 19 pilot input registers | top whole run |
| Flat timing across the hierarchy | setup and hold at least 0 | setup -23.6 ps (slow), hold -31.6 ps (fast) | `flat_timing.tcl` |
| Port skew | port registers within 50 ps of the mean | lane 36.3 ps, decision 44.8 ps, top 87.8 ps (SS, 150 of 216 over) | whole runs |
| Clock slew | at most 60 ps (TT) | lane 32.6 ps; decision 112.3 ps on 11 spare-flop clock pins; top 70.4 ps on 28 pins | whole runs |
| Mean register clock latency (SS) | plan's budget 300 ps in a partition | lane 438 ps, decision 485 ps, top 762 ps | whole runs |
| Worst-case round | at most 24,000 cycles | 17,512 cycles | top bench |
| Decision turnaround | at most 12 cycles | 7 cycles | decision bench |
| SLVT share | at most 35% | lane 1.0%, decision 4.9%, top 0.8% | `targets.py` |
| Lane outline | 1.5:1 at 54% | 163.08 x 109.35 um, 57.6% routed | `targets.py` |
| Decision outline | square at 52% | 131.87 x 131.76 um, 56.2% routed | `targets.py` |
| Top outline | 2:1, channels at most 12 um | 524.18 x 263.25 um, channels 11.94 to 11.98 um | `targets.py` |
| Spare cells | 2% of cell area, every instance within 15 um of a group | 2.07%, 2.37%, 4.51%; no instance beyond 15 um (worst 9.6, 10.7 and 12.9 um) | `targets.py` |
| SRAM clock lead | 20 to 30 ps ahead of their registers | lane 15.3 to 34.6 ps, decision 23.2 to 32.1 ps, top 17.9 to 27.1 ps (slow) | `targets.py` |
| Static IR drop | 2% in all, 1% a level | lane 0.58%, decision 0.43%; top 1.05% (VDD) and 1.14% (VSS) in the command's model, at most 0.67% at the top's own cells and 0.77% at a lane's pins with the lane's own drop in the own analysis | whole runs, `top_ir.tcl` |
| Power | workload at 1.0 GHz | lane 47.3 mW, decision 34.9 mW, the top's own standard cells 16.3 mW, whole block 252.2 mW | whole runs |
| Idle power | at most 15% of full load | 5.8% (6.6 mW idle against 112.7 mW busy, standard cells) | `targets.py` |
| Scan shift, four-state reset | every chain shifts, no unknown control output after reset | every chain shifts at every level (8, 8 and 9 chains); four-state pass at all three levels | `scan_shift`, `four_state_sim` |
| Cells | about 114,000 (estimate) | 219,400 synthesized (4 x 45,405 + 24,572 + 13,119) | whole runs |
| Benches, coverage, mutants, gate-level simulation | sign-off limits | pass at every level | whole runs |

Every timing and power figure that passes through an SRAM is an estimate, since the kit gives the
SRAMs a typical view only.

## Status

Closed: the specification (doc/plan.rst), the interface specification (doc/interface.rst), the
integration notes (doc/integration.rst) and the review table (doc/design_review.rst); the bit-exact
reference model and its cases; the full RTL at every level, frozen at 545218a except the top's
configuration transfer after a core reset (c758536, with the failing bench run as its reason);
self-checking benches with coverage and mutants at every level, including each reset alone in
mid-traffic with an access in the first cycle after it; constraints by level and mode; the closure
build of every level at full size with all 24 SRAMs through clock tree, routing with no router
violation, two timing ECO rounds on the extracted wires, fill, GDS and hand-off views (LEF, Liberty
of three corners, netlist, SPEF, SDC) at every level, and a whole `signoff run` of each; both
respins as Python scripts on the routed partitions; CI.

Signed off: the lane (SIGNOFF PASS). Open, each in `signoff/pending` with its figure and cause:

- the decision, on clock slew at 11 spare-flop clock pins (112.3 ps against 60 ps), which the tree
  builder left on branch nets far from them; the top's flow now moves such flops to a leaf, but the
  partitions were built before that step;
- the top: its whole run ended FAIL on three rows of the pending list that the rebuild made stale
  (equivalence, `rtl`, macros) and on crossings, where the scan inputs, whose setup checks the
  functional constraints drop, were taken as asynchronous; with the list corrected and a static
  crossing entry added, a run of those four checks passes (PARTIAL). It stays open on hold (-6.3
  ps on 19 pilot input registers at the fast corner), port skew (87.8 ps on 150 of 216 port
  registers), clock slew (70.4 ps on 28 pins), slew on 4 pins and fanout on 2 clock leaves, the
  decision's open run (`levels`), and the static drop, where the command puts each partition's
  whole power on one node; that row starts with `tool:`, and `scripts/top_ir.tcl`, which spreads
  each partition's current over its own supply vias, stands in and passes;
- the rounding respin of the lane: its whole run passes every check but `frozen`, which counts 2
  changes on M1 (a new via on one guard net, and a moved access via on a carry-in pin);
- the sticky-bit respin of the decision: its whole run passes every check (`rtl`, `equiv`, bench,
  coverage, mutants and gate-level simulation among them) but `frozen`, which counts 7 M1 changes
  (new vias on spare-gate outputs that have no wire in the base, and moved access vias), and the
  clock slew that it keeps from its base;
- the respin of the top, which places the two respun partitions, has not been made, so neither
  revision is signed off at every level and release 1.0 is not cut;
- the project's own checks: scan shift, four-state reset, the targets script (outline, channels,
  pins, spares, SLVT, turnaround) and the top's static drop pass; flat timing (setup -23.6 ps, hold
  -31.6 ps) and the SRAM clock lead (15.3 to 34.6 ps against 20 to 30 ps) fail. Each check was seen
  to fail on a bad input (`scripts/negative_tests`, and run record *Static drop of the top* for
  `scripts/top_ir.tcl`).

The block cancels and measures a neighbor cell correctly only while the cell's timing offset is
within 0.41 us at 30 kHz subcarrier spacing, or 0.82 us at 15 kHz, which is a channel turn of at
most 53 degrees per RB (design plan, section *Timing offset*). Beyond that range the cancel leaves
part of the interferer in the residual and its per-RB power reads low, 22 dB low at 1 us and
30 kHz, because this revision does not remove the phase slope before the 9-pilot estimate. The
model test of that case stays as an expected failure.

Weaknesses: the clock trees stay deep (438 ps in the lane and 485 ps in the decision at the slow
corner, against a budget of 300 ps), because the tree builder balances every gated bank and the
ungated branch against the deepest one with delay buffers, and it places every clock gate itself.
Each ECO round rips up and reroutes every signal wire, which moves slack by up to 30 ps, so the
last setup misses are mended by threshold-voltage swaps in the final stage, which cannot mend hold.
The SRAM clock taps and the top's port registers are set in the ECO from the extracted wires of the
round before, so the reroute moves them again. The ECO's moves of the top's port registers did not
bring its port skew within the limit, and they loaded two clock leaves past the fanout limit.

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
| `make rounding-views`, `make sticky-gds` | the lane's rounding respin and the decision's sticky-bit respin on their routed bases, into `build/ifd_lane_rounding` and `build/ifd_decision_sticky` |
| `make signoff` | `make`, the lane's rounding respin, `signoff run` on every level and the respin, and the project's own checks |
| `make own-checks` | the project's own checks alone: flat timing, scan shift, four-state reset simulation, targets, negative tests, the top's static drop |
| `make handoff` | collects every level's views and sign-off reports into `build/handoff/REVISION/LEVEL/` |
| `make check LEVEL=ifd_lane` | holds the placed level to its floorplan and scan targets |
| `python3 model/gen_cases.py` | regenerates the bench cases from the reference model (`model/gen_respin_cases.py` those of the respins) |
| `signoff run signoff/ifd_lane.toml --out build/signoff/ifd_lane` | the sign-off of one level |
| `bash .ci/run` | the test command: benches, coverage and mutants at every level, the lane through placement, the early constraint checks, the floorplan check and the model's tests |

`build/` holds every output and is never committed. The documents are in `doc/`, the run records in
`runs/`, the project's own checks in `scripts/`.
