# Brampton-IFD

Brampton-IFD is the neighbor-cell interferer detector of an LTE/NR handset modem. It despreads the
pilot resource elements of four receive antennas against up to 16 hypotheses (8 neighbor cells with
2 transmit ports each), tests each for presence with wideband and per-RB GLRT statistics, cancels
the strongest present hypothesis and retests, up to 8 iterations a symbol, and writes a report frame
to the DSP memory. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as three levels: the lane
partition `ifd_lane` (placed four times), the decision partition `ifd_decision` and the top
`ifd_top`, with 24 SRAMs.

![Routed top level](doc/images/top_routed.png)

The picture is the routed top of the seventh clean build (run record *Sign-off*, section *Seventh
clean build*), drawn by the final stage's `flow/image.tcl` and scaled with ImageMagick. The four
lanes stand at the corners, the decision in the middle and the four sequence SRAMs under it, with the
top's logic in the spine and the channels. The routed lane and decision of the same build are in
`doc/images/`.

## Targets and results

Figures come from the seventh clean build: one `make signoff` from a clean checkout at 96d62d9 into
an empty build folder, on a 15-core machine with 6 threads for each partition and 8 for the top,
with no stop or restart (run record *Sign-off*, section *Seventh clean build*). Every level was
signed off with `signoff run --release`, and a partial run of each level in the same `make signoff`
recorded its figures in `runs/signoff.csv`, which holds them in the release commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS with the release bars | PASS at all six levels: lane, decision, lane rounding, decision sticky bit, top and respin top | whole runs with `--release` |
| Core clock, lane | setup and hold at least 0 at every corner | setup +16.9 ps, hold +18.1 ps | lane whole run |
| Core clock, decision | as above | setup +1.2 ps, hold +3.3 ps | decision whole run |
| Core clock, top | as above | setup +7.4 ps (SS), hold +7.9 ps (FF), pulse width met; the same in the respin top | top whole run |
| Port skew | port registers within 50 ps of the mean | lane 35.2 ps, decision 44.0 ps, top 28.2 ps (functional mode) | whole runs |
| Clock slew | at most 60 ps (TT) | lane 32.2 ps, decision 48.5 ps, top 58.1 ps | whole runs |
| Slew | at most 250 ps | met at every level; top worst 236.6 ps (SS) | whole runs |
| Mean register clock latency (SS) | plan's budget 300 ps in a partition | lane 458.2 ps, decision 511.6 ps behind the pin; top's sign-off mean 756.2 ps | latency files, top whole run |
| Static IR drop | 2% of the nominal 0.7 V per rail, 0.75% in each partition and 1.25% at the top | lane 0.58% (4.04 mV), decision 0.41% (2.86 mV); top 1.05% (VDD, 7.38 mV) and 1.14% (VSS, 7.99 mV) in the command's model, which puts each partition's power on one node at `u_lane3`, respin top 1.05% and 1.14%; `top_ir.tcl` 3.33 mV (0.48%) at the top's own cells and 4.83 mV (0.69%) at a lane's pins with the lane's own drop, against 8.75 and 14 mV, in both revisions; each top's power equals its own cells' (29.12 mW) and its partitions' runs | whole runs, `top_ir.tcl` |
| Power | workload at 1.0 GHz | lane 47.3 mW, decision 34.8 mW, top 253.0 mW in all (respin top 253.0 mW) | whole runs, `top_ir.tcl` |
| Flat timing across the hierarchy | setup and hold at least 0 | base: setup +1.2 ps (SS), hold +3.3 ps (FF), both inside the decision; respin hierarchy: +1.1 and +3.3 ps | `flat_timing.tcl` |
| Timing views against flat timing | every partition pin and top port, at most 2 ps kinder and 10 ps harsher | FAIL: setup up to 4.8 ps kinder (`scan_in[1]`, shift, SS), 4.0 ps at the partition pins; hold up to 3.6 ps kinder at the top's outputs (SS), none at FF; at most 2.5 ps harsher; 3,090 failing rows of 31,320 | `view_compare.tcl` |
| SRAM clock lead | 15 to 50 ps ahead of their registers | lane 16.0 to 36.9 ps, decision 22.8 to 32.6 ps, top 18.5 to 48.4 ps (SS) | `targets.py` |
| Spare cells | 2% of cell area, every instance within 15 um of a group | 2.07%, 2.38%, 4.03%; no instance beyond 15 um (worst 9.6, 10.7 and 13.1 um) | `targets.py` |
| SLVT share | at most 35% of cells | 0.9%, 4.2%, 3.1% | `targets.py` |
| Idle power | standard cells idle (clocks running, no pilot symbol) at most 15% of full load | 6.0% (6.825 against 113.765 mW, on the netlists) | `targets.py` |
| Worst-case round | at most 24,000 cycles | 17,512 cycles | top bench |
| Decision turnaround | at most 12 cycles | 7 cycles | decision bench, `targets.py` |
| Cells | about 114,000 (estimate) | 219,319 synthesized (4 x 45,405 + 24,572 + 13,127) | whole runs |
| Scan shift, four-state reset | every chain shifts, no unknown control output after reset | every chain shifts at every level (8, 8 and 9 chains; every scan and spare flop on a chain; top chains up to 3,674 flops through the partitions), and four-state pass at all three levels | `scan_shift`, `four_state_sim` |
| Benches, coverage, mutants, gate-level simulation, equivalence | sign-off limits | pass at every level of both revisions; three of the six mutants that survive sign-off's draw are caught by assertions on internal state | whole runs, `state_assertions` |

Every timing and power figure that passes through an SRAM is an estimate, since the kit gives the
SRAMs a typical view only.

The floorplan targets of the specification, from `scripts/targets.py` in the same build. The
utilization is judged on the floorplan (synthesized cells with their scan flops, the SRAMs and the
spares over the core), and the final database's figure stands beside it.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Shape, lane | 1.5:1 | 1.491 (die 163.08 x 109.35 um) | PASS |
| Outline, lane | 163.08 x 109.35 um (plan, from the netlist at 54%) | 163.08 x 109.35 um | PASS |
| Utilization, lane | 54% within one point, on the floorplan (synthesized cells with scan flops, SRAMs and spares over the core) | 54.8% (6,504.6 + 142.8 + 2,809.0 um^2 over 17,249.0 um^2), and 57.6% in the final database as a figure | PASS |
| Pin edges, lane | all 168 pins on the south edge, 19 at the west end, 104 in the middle, 45 at the east end | 19, 104 and 45 in place (168 of 168) | PASS |
| Pin layer, lane | M5 | 168 of 168 on M5 | PASS |
| Routing layers, lane | M1 to M6 | M1 to M6 (signal and supply wires) | PASS |
| SRAM places, lane | 4 upright along the north edge, pin edges facing the middle | 4 at the north edge, all facing the middle, no cell in a halo | PASS |
| Shape, decision | square | 1.001 (die 131.87 x 131.76 um) | PASS |
| Outline, decision | 131.87 x 131.76 um (plan, from the netlist at 52%) | 131.87 x 131.76 um | PASS |
| Utilization, decision | 52% within one point, on the floorplan as for the lane | 52.5% (3,123.7 + 87.7 + 5,617.9 um^2 over 16,810.2 um^2), and 56.1% in the final database as a figure | PASS |
| Pin edges, decision | 100 pins on the west edge and 272 on the east edge, below the SRAMs | 100 and 272 in place (372 of 372), up to 44.5 um | PASS |
| Pin layers, decision | M4 and M6 | 372 of 372 | PASS |
| Routing layers, decision | M1 to M6 | M1 to M6 (signal and supply wires) | PASS |
| SRAM places, decision | 4 upright along the north edge, pin edges facing the middle | 4 at the north edge, all facing the middle, no cell in a halo | PASS |
| Shape, top | 2:1 | 1.991 (die 524.18 x 263.25 um) | PASS |
| Outline, top | 524.18 x 263.25 um (plan, from the partitions, two 12 um channels and two 20 um strips), within 1% of 524.19 x 263.17 um derived from the partitions' sizes | 524.18 x 263.25 um | PASS |
| Utilization, top | set by the partitions, no target | 68.8% on the floorplan (with the partitions and the sequence SRAMs), 69.6% in the final database | figure |
| Channels, top | at most 12 um between each lane and the decision | 11.98, 11.94, 11.98 and 11.94 um (`u_lane0` to `u_lane3`) | PASS |
| Partition places, top | decision in the middle, lanes at the corners (R0, MY, MX, R180), sequence SRAMs under the decision | as planned, SRAM pin edges facing the middle | PASS |
| Pin edges, top | 143 pins on the west edge, 88 on the east edge, 20 on the north edge over the decision | 143, 88 and 20 in place (251 of 251) | PASS |
| Pin layers, top | M4 on the side edges, M5 on the north edge | 251 of 251 | PASS |
| Routing layers, top | M1 to M7 | M1 to M7 (signal and supply wires) | PASS |
| Layers over the partitions, top | M7 only | M7 only (167 shapes on M7, none below M7 more than 2 um inside a partition) | PASS |

| Respin | Verdict | Notes |
|---|---|---|
| lane rounding | PASS | no cell added or moved; 4 nets rerouted; `frozen` passes with every layer through M1 |
| decision sticky bit | PASS | 6 spare gates of the status group wired in the base; `frozen` passes |
| respin top | PASS | the base top's database with the respun partitions' views; `frozen` and `levels` pass |

The layer comparison through M1 (`scripts/layer_compare.py`, KLayout XOR of the base and respin GDS)
finds no difference on any layer through M1, nor on the threshold-voltage and boundary layers, at any of
the three levels.

## Status

Closed: the specification (doc/plan.rst), the interface specification (doc/interface.rst), the
integration notes (doc/integration.rst) and the review table (doc/design_review.rst); the bit-exact
reference model and its cases; the full RTL at every level, frozen at 545218a except the top's
configuration transfer after a core reset (c758536, with the failing bench run as its reason);
self-checking benches with coverage and mutants at every level, including each reset alone in
mid-traffic with an access in the first cycle after it; constraints by level and mode; a build that
takes every level at full size with all 24 SRAMs through clock tree, routing with no router
violation, timing ECO on the extracted wires, fill, GDS and hand-off views (LEF, Liberty of three
corners in both modes written one session a corner and mode, netlist, SPEF, SDC), both respins as
Python scripts on the routed partitions and the respin top with the respun partitions' views, and
judges them; CI (`.ci/run`, 14 passed in 936 s at 6ba8e04 and in 932 s at the release commit, each
on an idle machine after the seventh clean build).

Signed off (SIGNOFF PASS with the release bars): all six levels, the lane, the decision, the top and
the respin of each, in one uninterrupted `make signoff` (the seventh clean build). `signoff/pending`
holds no row of sign-off's own.

The project's own checks in the same `make signoff` (run record *Sign-off*, section *Seventh clean
build*): flat timing of both revisions, the four-state reset simulation, the state assertions, the
negative tests, the top's static drop of both revisions, the three layer comparisons, scan shift
and the targets (85 of 85 lines) passed. The view comparison failed and stays in as a listed miss (below). Each check was seen to
fail on a bad input (`scripts/negative_tests`).

Open:

- Release 1.2 (clock trees by construction, scan order on the tree, fixed input pin buffers,
  incremental ECO routing) is not signed off. Its `make signoff` on this machine passes the four
  partition levels and fails both tops on the slew at one pin, 268.9 ps against 250 ps at SS,
  and the project's scan-shift check on a net name (section *Work toward release 1.2*). The slew
  miss has no row in `signoff/pending`, because the same flow inputs gave a different layout on
  other machines, where a row would stand over nothing.
- The timing views are not yet true to flat timing within the 2 ps bound. In the seventh clean
  build setup reads up to 4.8 ps kinder than flat timing (`scan_in[1]`, shift mode, SS) and up to
  4.0 ps at the partition pins, and hold up to 3.6 ps kinder at the top's outputs at SS and TT,
  with no failing partition pin and none at FF; no pin is more than 2.5 ps harsher. The sixth clean build's views read
  up to 704.9 ps kinder (`rst_n`) and 38.6 ps in hold, release 1.0's up to 81.9 ps. What remains is
  traced to the lumped pin capacitance that a Liberty view gives a partition input (run record
  *Timing views*, section *Reset bounds and shift-mode views*), and no fix of it was tried. The view
  comparison stands in `signoff/pending` as the project's own row with its best figures and the
  attempts.
- `rst_n` and `ring_rst_n` are bounded by `set_max_delay -ignore_clock_latency` in the constraints.
  The top's views give them a setup arc of the path to the reset synchronizer alone, which holds
  only with that 1 ns bound, so the integration notes ask you to apply it.
- The benches compare the status word's activity bits 0 to 2 only while the design is idle. A
  mutant that held bit 0 low through the correlate passes and tests passed every sign-off run, and
  `scripts/state_assertions` now catches it with `ifd_round_status_check`, bound to the decision's
  ports (*Bench cases*, section *A mutant that the benches do not look for*). Bits 1 (report
  or read-out being sent) and 2 (decay sweep or table clear running) have no such check, so a
  mutant that holds either low while it should be high would pass as well.

## Work toward release 1.2

The flow at the head of `main` is not release 1.1.1's and has not been signed off. It builds each
partition's clock tree by construction, orders the scan chains along the built tree, fixes a buffer
at every input pin and routes the timing ECO incrementally (design plan, section *Clocks*; run
record *Clock trees by construction*). Release 1.1.1 stays buildable from its tag, and every figure
in *Targets and results* and *Status* is still release 1.1.1's.

A trial build of all three levels and both respins from an empty build folder, with the flow of
b5409c9 less three later fixes, gave these figures against release 1.1.1's
(`runs/clock_metrics_1.1.1.csv`, `scripts/clock_metrics.py`):

| Figure | Lane 1.1.1 | Lane trial | Decision 1.1.1 | Decision trial | Top 1.1.1 | Top trial |
|---|---|---|---|---|---|---|
| Register latency at SS, mean, ps (views) | 458.2 | 224.8 | 511.6 | 228.4 | 715.9 | 535.8 |
| Delay buffers in the tree | 32 | 0 | 21 | 0 | 33 | 17 |
| Hold buffers (`holdN` in the netlist) | 3,679 | 886 | 3,321 | 1,039 | 9,621 | 5,162 |
| Cell area, um2 (sign-off) | 7,126.3 | 6,973.2 | 3,810.8 | 3,653.5 | 3,379.9 | 3,029.8 |
| Power, clock network, mW (sign-off, TT) | 47.260, 5.450 | 47.090, 5.723 | 34.840, 1.567 | 34.673, 1.416 | 252.996, 2.176 | 251.25, 2.117 |
| Setup at SS, hold at FF, ps (sign-off) | +16.9, +18.1 | +26.3, -0.3 | +1.2, +3.3 | +9.4, +1.1 | +7.4, +7.9 | +25.9, +23.4 |

The trial is not a release: sign-off failed on both partitions (the clock pin met the root gates
with no buffer, now added; the recorded cell area fell; a 0.3 ps hold miss in the lane at
`scan_in[1]`), the top's run failed on the slew of one net (300.7 ps at `u_pilot/place3540/A`
against 250) and on its partitions' verdicts, and passed DRC, LVS, static drop and the clock checks, the sticky-bit respin changed one M1 via, the top's hold buffers fell to 54% of
release 1.1.1's rather than half, and three of six ECO rounds fell back to the full reroute. A second
build of both partitions with the clock port buffer (f70d285) brought latency to 241.4 ps (lane) and
252.1 ps (decision) and hold buffers to 643 and 702. Both partitions' sign-off runs then failed only
on the record (cell area fell) and on the slew at tied gates' enables (up to 336.9 ps), whose tie
cells stood at the core's origin (fixed after that build); decision setup +2.3 ps, lane +22.9 ps. The release is one clean `make signoff` of this flow, still to be run. CI (`.ci/run`) gave 14 passed,
0 failed in 1,193 s at 4ffb54b, beside the trial builds.

A `make signoff` of this flow from an empty build folder at e1aac15, with 6 threads for each
partition and 8 for the top, was stopped during the tops' sign-off runs and continued at 43ab7fd. The
continuation changed only how the respins choose the M2 at a held pin via (run record *Decision
sticky-bit respin*, section *Pads chosen after the route*), and rebuilt both respins, the respin
top and every sign-off run. Its figures, with the release bars:

| Level | Verdict | Worst setup slack | Worst hold slack | Cell area, um2 | Power, mW |
|---|---|---|---|---|---|
| lane, lane rounding | SIGNOFF PASS, SIGNOFF PASS | +22.4 ps | +5.1 ps | 6,947.7 | 47.0 |
| decision, decision sticky bit | SIGNOFF PASS, SIGNOFF PASS | +9.6 ps, +14.2 ps | +12.0 ps | 3,633.7 | 34.6 |
| top, respin top | SIGNOFF FAIL on `electrical` alone, both | +18.2 ps | +6.3 ps | 3,065.2 | 250.8 |

Both tops fail on one pin, `u_pilot/place3557/A`, at 268.9 ps (SS), 264.4 ps (TT) and 262.1 ps
(FF) against 250 ps, in both modes. Its net `u_pilot/wire4146` is driven by a `BUFx16f`, which
the final stage took to SLVT and could speed up no further. Every other check of both tops passes,
DRC, LVS, static drop and the clock checks included. In the first part of the build the
decision's run failed on `record` alone (cell area 3,633.7 against the recorded 3,810.8 um2),
because the runs that record the figures and the runs with the release bars go side by side, so a
release run compares with whichever figures `runs/signoff.csv` holds at that moment. The
continuation compared with this build's figures, which `runs/signoff.csv` now holds. Release
1.1.1's figures are in its own commit. The project's own checks of this build are in the run
record *Sign-off*, section *Build of the head of main*. All of them pass but the view comparison,
as in release 1.1.1, and scan shift: every chain shifts with no wrong bit, but `scripts/scan_shift`
takes any clock or scan-enable net whose name holds "tie" for a tied one, and this flow names the
ungated clock branch `clock_free_tied`, so it fails 15 chains of the lane and the decision on the
name alone. That fault of the check is open. CI (`.ci/run`) gave 14 passed, 0 failed in
1,021 s at 43ab7fd, from a fresh clone into an empty build folder, beside that build's own checks.

## Release 1.1.1

Release 1.1.1 is the commit whose message begins "Release 1.1.1"; its flow inputs are those of
96d62d9, and its figures come from the seventh clean build, one `make signoff` with no restart.
Changes since release 1.1:

- The views carry a second clock-to-output arc with the earliest arrivals at every output, kept
  apart by an `sdf_cond`, so that the top times hold through a partition output on its earliest
  path (partition pins from 29.1 ps kinder in hold than flat timing to no failing pin at any
  corner).
- Each level writes a Liberty view for each mode, three corners each. The shift mode's views read
  the clock gates with their enabled arc unconditioned, since OpenSTA passes no edge through a gate
  whose test enable is held at 1.
- The reset inputs' setup arcs carry no clock latency, as their bound ignores it (`rst_n` from
  704.9 ps kinder to 0.3 ps at most).
- The top was placed, closed and signed off again on these views. Its hold repair added 4,368 and
  346 buffers, against 6,155 and 458 in release 1.1, and its SRAM clock lead now lies in the window
  (18.5 to 48.4 ps at SS).

## Release 1.1

Release 1.1 (tag `release-1.1`) took its flow inputs from 590a7c7 and its figures from the sixth
clean build, which was carried on three times after stops. Changes since release 1.0:

- The static drop is shared as 0.75% in each partition and 1.25% at the top, of the nominal 0.7 V
  with the typical corner's power (design plan, section *Power grid*). Both `tool:` rows of the tops
  are gone, since the sign-off's own check passes. `scripts/top_ir.tcl` judges the same split for
  both revisions and counts a top's run only when its power is its own cells' and its partitions'.
- The timing views carry the constraints' derates in their checks and clock tree paths, and their
  checks, clock tree paths and clock-to-output arcs are tables on the pins' slews (design plan,
  section *Timing views*). One script writes the views of every level and both revisions.
- The top's timing ECO no longer adds 25 ps of hold uncertainty at the partitions' clock pins, and
  closes against both revisions' partition views at once, with the sticky status bit released.
  Its hold repair added 6,155 and 458 buffers in its two rounds, against 4,253 and 698 in release
  1.0, and its first round needed the tool's buffer cap raised from 20% to 40% of the instances.
- The final stage speeds up the driver of any pin whose slew passes 235 ps by a faster threshold
  voltage.
- New own checks: the view comparison, flat timing of the respin hierarchy, the assertions on
  internal state, and the floorplan targets judged where the specification defines them.
- Every level's sign-off run applies the release bars.

## Limitations

The block cancels and measures a neighbor cell correctly only while the cell's timing offset is
within 0.41 us at 30 kHz subcarrier spacing, or 0.82 us at 15 kHz, which is a channel turn of at
most 53 degrees per RB (design plan, section *Timing offset*). Beyond that range the cancel leaves
part of the interferer in the residual and its per-RB power reads low, 22 dB low at 1 us and
30 kHz, because this revision does not remove the phase slope before the 9-pilot estimate. The
model test of that case stays as an expected failure.

Weaknesses of release 1.1.1 (the flow at the head of `main` addresses the first four): the clock trees stay deep (458 ps in the lane and 512 ps in the decision at the slow
corner, against the plan's budget of 300 ps), because the tree builder balances every gated bank and
the ungated branch against the deepest one with delay buffers, and it places every clock gate itself.
Each ECO round rips up and reroutes every signal wire, which moves setup by tens of ps between
rounds and leaves a few nets near the slew limit for the final stage's swap (in the seventh build
`wire15642` reached SLVT and still drove 236.6 ps against 250 ps at sign-off); it also moves the
SRAM clock taps that the ECO set on the wires of the round before, which took the top's SRAM lead
out of its window in the sixth build. The clock tree stage
balances its branches on placement estimates, and the ECO corrects them on the extracted wires only
by taking delay buffers out. The top's hold repair needs 4,714 buffers in the seventh build
(6,613 in the sixth), and the tool's buffer cap stays raised to 40% of the instances. The decision's setup margin is 1.2 ps at SS at sign-off. Three mutants survive
sign-off's draw because no legal input and no state separates them, as the cases' notes argue; the
other three survivors of the draw are caught only by the project's own state assertions, which
sign-off cannot run. In release 1.1.1's top after the clock tree stage (`4_1_tree.odb`, read by the
scan reorder's test), 17 spare flops clocked by `ring_clk` sit on four `clk` scan chains
(5, 1, 3 and 8 on chains 2, 3, 6 and 7), so those chains cross clock domains with no lock-up latch;
the scan reorder of the flow at the head of `main` moves them to the ring chain.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its sign-off: only
SIGNOFF PASS counts as signed off. The flow also needs OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, OpenROAD, Yosys with `read_slang`, KLayout (with its Python module in `$PYTHON_EXE`),
Icarus Verilog, Verilator and Python 3 with pytest and NumPy.

## Building and testing

| Command | What it does |
|---|---|
| `make` | every level to GDS with its hand-off views: GDS, LEF, Liberty of three corners in both modes, netlist, SPEF and the two mode SDCs in `build/LEVEL/` |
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
