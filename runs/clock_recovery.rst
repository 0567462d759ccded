==============================
Clock trees by construction
==============================

Release 1.1.1 signs off every level, but its partition trees are balanced after
the fact: the tree builder brings every gated bank and the free registers to
the deepest one with delay buffers, and the mean register latency at SS is
458.2 ps in the lane and 511.6 ps in the decision behind their pins, against
a plan budget of 300 ps. This record follows the change to trees laid out by
the clock tree stage (``flow/clock_build.tcl``, design in the plan, section
*Clocks*), the scan order on the tree (``flow/scan_reorder.tcl``), the fixed
input pin buffers and the ECO's incremental routing (``flow/eco_route.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Run
     - Commit
     - Command
   * - release 1.1.1 figures
     - b80a135
     - ``scripts/clock_metrics.py`` on the seventh clean build
       (``runs/clock_metrics_1.1.1.csv``)
   * - tree trials
     - working tree of b80a135
     - ``CTS_TREE_ONLY=1 openroad flow/cts.tcl`` on copies of release 1.1.1's
       placed lane and decision
   * - partition trial
     - working tree of b80a135
     - ``make views LEVEL=ifd_lane``, ``make views LEVEL=ifd_decision`` from
       an empty build folder, then ``signoff run`` of both
   * - top trial
     - working tree of b80a135
     - ``make -j2 build-top`` on the trial partitions

Tree trials
===========

Each trial built the tree on a copy of release 1.1.1's placed database and
stopped before repair (``CTS_TREE_ONLY``). The figures are the late arrival at
every register's clock pin at SS on placement parasitics, with the clock wire
estimated on M5.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Tree
     - Lane mean (range), ps
     - Decision mean (range), ps
   * - RVT, gates a region of 4 by 3, a quadrant buffer under a centre buffer
     - 379.5 (296.5 to 424.2)
     -
   * - one ``BUFx24`` a quadrant below an ``ICGx5`` root
     -
     - about 380 (one quadrant buffer drove 44 gates, 128 fF, 120 ps slew)
   * - centre buffer and one ``BUFx16f`` for each ten gates, root buffers
       below the gates taken out, ``ICGx3`` gates
     -
     - 353.6 (256.4 to 424.6)
   * - the same in LVT, first trunk buffer 0.3 of the way from the pin
     -
     - 309.6 (wire to the far second stage 62.6 ps at 191 ps slew)
   * - first trunk buffer 0.7 of the way, parts of at most 150 registers
     - 274.1 (220.3 to 333.3)
     - 277.5 (200.3 to 336.6)
   * - parts of at most 80 registers (the flow's settings)
     - 268.6 (216.5 to 307.5)
     - 271.3 (210.1 to 333.4)

Three causes set the latency. A gate's clock pin is a load of 2 fF, so a
trunk buffer for a whole quadrant's 36 to 44 gates drove over 110 fF and gave
them 130 ps of slew; the second trunk stage now has one buffer for each ten
gates. The root gate drives a long wire to the first trunk buffer poorly, and
the first trunk buffer drives the long wires to the second stage poorly when
it stands near the pin, so it stands 0.7 of the way to the gates' centre. The
tree builder puts a root buffer below each gate, which the stage takes out.
LVT trunk buffers and gates took about 40 ps off the decision.

The free branch passes two gates and two trunk stages like the gated one but
drives four or five gates against 70 to 110, so with the gated branch's
buffer sizes it came 60 to 90 ps early. The stage sizes its trunk from
``BUFx2`` to ``BUFx24`` (LVT) to the gated mean. On placement parasitics the
offset was +1.0 ps in both partitions, on the first extraction -17.1 ps in the
lane and -27.0 ps in the decision, which the timing ECO's one adjustment (the
same sizing, timed on the extracted wires) took to -4.4 and +0.3 ps.

Each SRAM clock pin is a load of 25 fF, on which the ``BUFx4`` of release 1.1.1
took 78 ps. The stage now gives each SRAM a tied gate of its own beside the
pin as a tap, and a ``BUFx12f`` on the pin's side of the macro (the lane's
mirrored SRAMs have their pin on the east edge). The leads after the tree were
21 to 29 ps in the decision and 25 to 26 ps in the lane.

Partition trial
===============

Both partitions were built from an empty build folder with the flow of the
working tree of b80a135 (committed as b5409c9 with three later changes that
this trial did not run: the clock port buffer, the final stage's clock
exclusion and the undo of an SRAM stage that overshoots). Synthesis came out
identical to release 1.1.1's. Sign-off ran on both with the release bars.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (sign-off, SS unless named)
     - Lane 1.1.1
     - Lane trial
     - Decision 1.1.1
     - Decision trial
   * - Clock latency, mean behind the pin, ps
     - 436.6
     - 228.5
     - 487.5
     - 233.4
   * - Register latency from the views, mean (least to most), ps
     - 458.2 (415.0 to 491.8)
     - 224.8 (179.2 to 268.4)
     - 511.6 (463.4 to 551.3)
     - 228.4 (158.9 to 297.4)
   * - Port skew, ps
     - 35.2
     - 36.9
     - 44.0
     - 20.9
   * - Clock skew, clock slew, ps
     - 75.6, 32.2
     - 79.9, 33.4
     - 82.5, 48.5
     - 128.9, 50.0
   * - Delay buffers in the tree
     - 32
     - 0
     - 21
     - 0
   * - Hold buffers (``holdN`` in the netlist)
     - 3,679
     - 886
     - 3,321
     - 1,039
   * - Cells, cell area
     - 51,065, 7,126.3 um2
     - 48,583, 6,973.2 um2
     - 31,320, 3,810.8 um2
     - 29,150, 3,653.5 um2
   * - Power at the workload (TT), clock network, mW
     - 47.260, 5.450
     - 47.090, 5.723
     - 34.840, 1.567
     - 34.673, 1.416
   * - Setup slack, hold slack at FF, ps
     - +16.9, +18.1
     - +26.3, -0.3
     - +1.2, +3.3
     - +9.4, +1.1

The hold buffer counts of release 1.1.1 here are ``holdN`` instances in the
final netlist, the same count as the trial's; ``scripts/clock_metrics.py``
counts 3,738 and 3,418 from the databases, with the stage that added each.
The clock tree stage added 379 hold buffers in the lane and 587 in the
decision, against 1,603 and 1,957 in release 1.1.1, after the scan reorder had
cut the flop hops across leaves from 3,800 to 605 in the lane and from 1,889
to 302 in the decision (scan wire 18,066 to 11,944 um in the lane, 9,931 to
10,775 um in the decision).

Both runs read SIGNOFF FAIL. Every check passed but these:

- ``electrical``: ``clk`` meets the root gates with no buffer between port and
  logic. The stage now puts an LVT ``BUFx12f`` at the pin (``clkbuf_port``),
  which adds one stage to every register; not yet run.
- ``record``: the cell area fell by 2.1% and 4.1%, beyond the record's
  tolerance, so the next build must record its figures.
- ``slack`` in the lane: hold at FF misses by 0.3 ps from ``scan_in[1]`` to
  ``u_cancel.rb_estimate_q[0]$_DFF_P_/SI``, through the fixed input buffer. The
  ECO's second round read +20.1 ps there on its own parasitics and the final
  extraction -0.5 ps; the cause was not traced.

``equiv`` passed on both, so the cloned and tied gates are proved equal to the
RTL's clock gating. ``clocks`` passed on both (port skew and clock slew).

The free branch read +1.0 ps against the gated mean after the tree, -17.1 ps
(lane) and -27.0 ps (decision) on the first extraction, and -4.4 and +0.3 ps
after the ECO's sizing. The decision's second round read +16.8 ps and sized
the trunk from ``BUFx2`` back to ``BUFx24`` (+1.4 ps), since the full reroute
of its first round had moved the tree.

Top trial
=========

The top was built on the trial partitions' views with ``make -j2
build-top`` (both respins and the top's build, then its views). Its own tree
is the tree builder's as in release 1.1.1, delayed at the root and at the
partition feeds to meet the partitions' registers.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.1.1
     - Trial
   * - Top's registers before the balance, ps (placement)
     - 704.5
     - 667.8
   * - Top's registers after the balance, ps (placement)
     - 853.1 (5 delay buffers at the root)
     - 667.8 (none)
   * - Register latency from the slow view, mean (least to most), ps
     - 715.9 (315.9 to 887.2)
     - 535.8 (290.8 to 621.3)
   * - Sequence SRAM leads after the last ECO round, ps
     - 18.5 to 48.4 (sign-off)
     - 25.1 to 30.4
   * - Flop hops across leaves, before and after the reorder
     - 2,732 (no reorder)
     - 473
   * - Hold buffers: clock tree stage, ECO rounds
     - 3,625, 6,223 and 346 (databases)
     - 1,275, 4,378 and 151 (logs)
   * - Hold buffers (``holdN`` in the netlist)
     - 9,621
     - 5,162
   * - Final stage, extracted setup and hold, ps
     - +7.4, +7.9
     - +27.2, +23.4

The partitions' registers now sit about 400 to 450 ps after their pins' feed
at the top, so the top's own tree, at 668 ps, is the latest branch, and each
partition feed takes two to nine head buffers to meet it. The far lanes'
feeds reach their pins at 402 to 405 ps before any head buffer, which sets a
floor near 630 ps for the top's registers.

The top's hold buffers fell to 54% of release 1.1.1's, not to half. The first
ECO round repaired 3,942 endpoints against its 20 ps margin on all four
corners (both revisions' partition views), while the route's extraction showed
693 endpoints below 20 ps at the slow and fast corners with both revisions'
views (473 at registers' data pins, 153 at scan inputs, 55 at partition
pins). That gap was not traced in this session.

ECO rounds
==========

The ECO lists the nets that a round changed, the nets of cells that
legalization moved and every net with a pin within one routing cell (0.57 um)
of a new, moved or resized cell, routes them globally in the router's
incremental mode and in detail, and keeps the rest. A round that fails falls
back to the full reroute and says so.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 18 20 20

   * - Level, round
     - Nets listed
     - Routing
     - Setup: repair, next extraction (ps)
     - Hold: repair, next extraction (ps)
     - Note
   * - lane 1
     - 7,173
     - full (fallback)
     - +22.7, +24.5
     - +20.0, +18.8
     - DRT-1231 in the incremental detailed route
   * - lane 2
     - 458
     - incremental, 466 s
     - +24.5, +26.3
     - +20.1, -0.5
     - the hold miss is the input path above
   * - decision 1
     - 4,725
     - full (fallback)
     - +21.0, -0.9
     - +12.5, +4.5
     - ODB-0369 on a fixed input buffer, since fixed
   * - decision 2
     - 2,229
     - full (fallback)
     - +20.4, -18.6
     - +20.1, +0.6
     - 23 violations left by the incremental detailed route
   * - top 1
     - 16,468
     - incremental, 463 s
     - +28.6, +26.4
     - +9.9, +11.8
     -
   * - top 2
     - 1,572
     - incremental, 448 s
     - +26.4, +27.2
     - +30.0, +23.4
     -

The incremental rounds moved setup by 0.8 to 2.2 ps and hold by 1.2 to 6.6 ps,
apart from the lane's input path; the full reroutes moved setup by up to
39 ps. Three of the six rounds fell back, so the ECO's 20 ps hold margin was
not cut in this trial.

Respins on the trial bases
==========================

Both respins were cut again on the trial partitions with their scripts.
``frozen`` passed on the rounding respin and the lane's layer comparison
through M1 was empty. The sticky-bit respin's ``frozen`` failed with one M1
change, a new ``VIA12`` at (127.089, 22.995) on ``limit_sticky`` at
``spare_status_0_xor2x1/A``, and the decision's layer comparison showed the
same via in V1. In the trial base that pin had no ``VIA12``: the base route
reached it through M2, M3 and a ``VIA23``, and the respin script holds a
pin's base via only where it had one. The sticky pair itself held through the
reorder and the tree (``status[28]`` and the spare flop on
``clknet_3_3__leaf_clock_free_tied_0``).

The top's sign-off run with the release bars read SIGNOFF FAIL on three
checks. ``electrical`` failed on one pin, ``u_pilot/place3540/A``, at 300.7 ps
of slew against 250, driven by ``u_pilot/wire4171`` over 224 um of wire that
the final stage had already taken to SLVT. ``levels`` failed on the
partitions' verdicts, and ``record`` on the cell area (3,029.8 against
3,379.9 um2) and the excepted endpoints (1,196 against 1,308). DRC, LVS,
static drop (1.137%), power (251.25 mW), slack (+25.9 ps setup at SS, +23.4 ps
hold at FF) and the clock checks passed. Sign-off's port skew figure read
121.2 ps (release 1.1.1: 69.9 ps) and its clock skew 220.8 ps (486.5 ps),
with the ``clocks`` check passing.

Second partition build
======================

Both partitions were built again from an empty build folder in a checkout of
f70d285 (with the SRAM stage naming of 4ffb54b copied in before the second
ECO rounds), which adds the clock port buffer, the final stage's clock
exclusion and the ECO routing's flag order to the first trial's flow.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Lane
     - Decision
   * - Register latency from the views, mean (least to most), ps
     - 241.4 (195.5 to 283.7)
     - 252.1 (186.0 to 309.6)
   * - Hold buffers (``holdN`` in the netlist)
     - 643
     - 702 (547 at the tree, 206 and 14 in the ECO rounds)
   * - ECO rounds, routing
     - full (DRT-1231), incremental
     - incremental, incremental
   * - ECO round 2: repairs, final extraction (setup / hold, ps)
     - +46.6 / +20.0, +22.9 / +5.8
     - +20.2 / +20.0, +2.3 / +3.8

The lane's sign-off read SIGNOFF FAIL on ``electrical`` and ``record`` only:
clock latency 236.5 ps, port skew 36.8 ps, clock slew 32.8 ps, setup +22.9 ps
at SS and hold +5.8 ps at FF, cell area 6,951.2 um2, power 47.014 mW (clock
network 5.696 mW). ``electrical`` failed on one tied gate's enable,
``clock_sram_108/ENA``, at 336.9 ps, from the same misplaced tie cell. The
first trial's hold miss at ``scan_in[1]`` is gone, since the input buffer kept
its ``dont_touch`` flag through the ECO.

The decision's sign-off read SIGNOFF FAIL on ``electrical`` and ``record``
only. Clock latency 247.0 ps, port skew 29.5 ps, clock slew 51.1 ps, setup
+2.3 ps at SS and hold +3.8 ps at FF, cell area 3,626.7 um2, power 34.573 mW
(clock network 1.402 mW). ``port_buffers`` passed with the clock port
buffer. ``electrical`` failed on the slew at the enable pins of two tied
gates (290.4 and 259.7 ps against 250), whose tie cells stood at the core's
origin, 190 to 200 um away: the stage placed each tie at its gate before the
gate itself was placed. The tie now follows its gate; not yet run.

In the decision the incremental rounds did not hold their slack either: the
first moved setup from the repairs' +20.3 ps to -15.8 ps on the next
extraction, the second from +20.2 to +2.3 ps.

What was not run
================

The respin top, the view comparison, flat timing, the targets (with idle
power), scan shift and the other own checks were not run on the trial.
