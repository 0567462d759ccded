========
Back end
========

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Run
     - Commit
     - Command
   * - lane back end
     - 7b0f39e, ECO at 16f6788, final at 545218a
     - ``make views LEVEL=ifd_lane``
   * - decision back end, first
     - 7b0f39e, ECO and final at 16f6788
     - ``make views LEVEL=ifd_decision``
   * - decision back end, rebuilt
     - synthesis at 545218a, clock tree at ae792fe, ECO at add9ee3
     - ``make views LEVEL=ifd_decision``
   * - top back end, first
     - c6a10c9, route at 4d27347, ECO and final at 36c3b82
     - ``make views LEVEL=ifd_top``
   * - top back end
     - floorplan to route at bed8bbd, ECO at f35480f, final at 32a04ca
     - ``make views LEVEL=ifd_top``
   * - top back end with the stitch fix
     - b28b262
     - ``make views LEVEL=ifd_top``
   * - every level, second clean build
     - 525382a
     - ``make signoff`` from a clean checkout into an empty build folder

Each level runs clock tree, global and detailed routing, a timing ECO on the
extracted wires, fill and GDS. The partitions then write their LEF and a
Liberty view of each corner in a session of its own. The ECO stage was added in
this pass, because the routed decision of the earlier pass missed setup and
hold on its pin-registered configuration inputs with no repair after routing.
It extracts the routed database in a session of its own (extraction drops the
router's patches from the database it runs in), repairs setup and then hold on
the extracted wires, and routes again.

Port budgets
============

The port budgets count from the register whose clock arrives nearest the mean,
which ``at_mean_arrival`` chooses when the SDC is read. The stages read the SDC
before any wire was estimated or extracted, so the choice rested on the tree's
cells alone. On the first decision, read in that order and then in the other,
the same database gave::

   SDC before SPEF:  setup_worst_slack_ps 79.9, hold_worst_slack_ps -122.6
   SPEF before SDC:  worst slack max -10.92, worst slack min -5.24

Every stage now reads the SDC again after the wires are estimated or extracted.
The lane's ECO and final stages ran before that change. Its sign-off run, which
chooses the register on the extracted tree, passes setup and hold.

Decision RTL
============

The first decision's sign-off ``rtl`` check failed on 16 table SRAM address
inputs and 6 registers of ``u_table.bitmap_base``. The register had no reset.
Every base that it is loaded with (824 to 845) has bits 9 and 8 at 1 and bit 7
at 0, so synthesis tied those flops, while the check starts a register without
reset at 0 in both designs and found no partner for the tied ones. A reset to
the first base makes the tied values the start values. With that change the
``rtl`` check passed on a rebuilt placed decision, as did ``design``, ``bench``
and ``gatesim``. The decision was rebuilt from synthesis at 545218a.

Repair cells
============

Synthesis and the clock tree stage bar the delay cells, but the route stage
ran without that list. Its hold repair at the top put ``HB4xp67`` cells on
``report_ready``, whose fanout also reaches a clock gate's enable::

   111.81 1489.40 v hold8449/Y (HB4xp67_ASAP7_75t_R)
   126.02 1615.42 v hold8446/Y (HB4xp67_ASAP7_75t_R)
   ...
   -240.86   slack (VIOLATED)     u_report.report_first$_SDFFE_PP0P_/D

At the fast corner the same cells take a third of that. The list is now set
for every stage after placement, and the ECO repairs setup first and lets hold
repair spend no setup slack.

Top routing
===========

The incremental global route inside ``repair_timing`` stopped the top::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (597, 231) usage=65535 limit=3400

The route stage now routes globally again in full after repair (34 s at the
top). The first top ECO then stopped in detailed routing on a pin beside new
hold buffers, on a net that it had not touched::

   [ERROR DRT-1231] Pin u_symbol/hypothesis_id\[114\]$_DFFE_PP_/SE does not have access point

The ECO now rips up every signal wire and routes again from the guides, which
took 25 minutes at the top and ended with no router violation.

Top revisions
=============

The first routed top took its decision views from the first decision. Its
whole run showed a static drop of 1.86% at the lanes, routing opens on two port
buffers that the ECO had added outside the incremental global route, the
partitions' scan inputs differing from the RTL, and unsized scan-enable nets.
The second top was placed again with the rebuilt decision's views, M7 straps
at half the pitch, the port buffers inside the global route, and the scan
enables repaired in the ECO. Its run read 1.05% and 1.13% at the lanes, and the
scan inputs still differed: the stitch looked for a partition directly on the
``scan_in`` net, where placement repair had put a buffer, so the top's
registers stayed ahead of the lanes and each chain ended at the decision's
``scan_out``, far from its port (-95.5 ps in the functional mode). The
stitch now follows those buffers. A third top built with it
(``top back end with the stitch fix``) ended at -9.8 ps setup and +2.8 ps
hold in the flow's own extracted timing, with no scan output among the worst
paths. It had no whole sign-off run in this pass.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Clock tree (setup, hold ps)
     - Global route (setup, hold ps)
     - ECO, extracted before (setup, hold ps)
     - Final (setup, hold ps)
   * - lane
     - +19.95, +9.95
     - +10.80, +5.01
     - +36.4, +1.7, nothing repaired
     - +39.0, +1.7 (sign-off)
   * - decision, first
     - +0.77, +9.85
     - -69.45, +5.03
     - -61.7, -9.2
     - -13.0, -7.0 (sign-off)
   * - decision, rebuilt
     - -28.09, +9.90
     - -9.86, -17.63
     - -5.8, -17.2
     - -5.4, -3.2 (sign-off)
   * - top, first
     - -236.08, +10.00
     - -332.11, -4.33
     - -274.5, -25.9
     - -15.3, +10.6 (sign-off)
   * - top
     - -121.67, +10.00
     - -109.97, -1.43
     - -74.2, -48.8
     - -95.5, +9.4 (sign-off)
   * - top with the stitch fix
     - -132.25, +9.73
     - -98.59, -4.12
     - -47.8, -23.4
     - -9.8, +2.8 (flow)

Global routing had no overflow at any level, and every ECO route ended with no
router violation. Every level was routed on M2 to M6 (partitions) or M2 to M7
(top).

Closure build
=============

The closure build rebuilt every level into an empty build folder, with four
threads for each partition and eight for the top. The partitions were
synthesized and placed at ed8e676 and finished at 68e7f8c. At f536308 every
stage of both partitions is skipped by ``make``, since their inputs hash the
same, with one exception made by hand: the ECO script changed at f536308 in
the top's branch only, and the partitions' two ECO stamps were written again
for that text without a rerun. The lane's first ECO round may have run with the
SRAM tap rules of ed8e676 rather than a53626a, since the script was changed
while that round started; its own log was lost to a stopped rerun, and its
``ECO:`` lines, as printed during the run, were put back into it.

Changes against the first full build, each from a cause shown by a run:

- the clock tree (record *Clock tree*, section *Closure build*);
- the scan-enable, test-mode and reset trees built at placement with a 30%
  slew margin, and repaired again after the spare flops join them;
- the ECO: SRAM clock taps and the top's port registers set on the extracted
  wires, 20 ps setup and hold margins, a 20% slew margin, a spare top-up, and a
  second round on the first round's extraction;
- the final stage: the last setup misses mended by threshold-voltage swaps on
  the extracted wires, applied by a bare database session so that no wire is
  dropped (the first try, through ``repair_timing`` in the router's session,
  left three nets of the decision open);
- spare flops on ungated or root-gated clocks (record *Spares*).

Every ECO round rips up every signal wire and routes again, and the reroute
moves the slack by up to 30 ps. The decision's second round found -12.6 ps
setup on the first round's wires and left -15.6 ps after its own reroute::

   u_table/c_record[0][381]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1414.83 1430.41  -15.58 (VIOLATED)
        7.7   41.8  130.5  748.1 ^ clone11516/Y (BUFx4_ASAP7_75t_R)

Two swaps to SLVT (``clone11516`` and ``clone11517``) in the final stage give
+6.2 ps on the same extraction, and sign-off measures +7.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Level
     - Clock tree stage (setup, hold ps)
     - ECO round 1, extracted before (setup, hold ps)
     - ECO round 2, extracted before (setup, hold ps)
     - Sign-off (setup, hold ps)
   * - lane
     - +0.11, +10.01
     - +47.1, +1.7
     - +41.9, +15.4
     - +38.9, +17.7
   * - decision
     - -0.37, +9.60
     - -12.3, -2.3
     - -12.6, +6.9
     - +7.4, +15.3

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Partition, sign-off of the routed level
     - First full build
     - Closure build
     - Limit
   * - lane mean register latency (SS)
     - 464 ps
     - 438 ps
     - \-
   * - decision mean register latency (SS)
     - 539 ps
     - 485 ps
     - \-
   * - lane verdict
     - OPEN (spare-flop equivalence)
     - PASS
     - \-
   * - decision verdict
     - OPEN (setup -5.4 ps, hold -3.2 ps, scan-enable slew on 73 pins, spare-flop equivalence)
     - OPEN (clock slew 112.3 ps at 11 spare-flop clock pins)
     - \-
   * - decision clock slew (TT)
     - within the limit (``clocks`` passed)
     - 112.3 ps
     - 60 ps

The decision's clock slew comes from spare flops that the tree builder left on
branch nets whose drivers stand up to 70 um away (``spare_3_1_sdfhx1`` on
``clknet_2_0_0_gated_clk_regs``). The top's clock tree stage now moves such
flops to the nearest leaf below the same gate; the partitions' stage does not,
since they were built before the cause was seen.

Release build
=============

The release build rebuilt every level into an empty build folder on a new
machine, with four threads for each partition and eight for the top. It
started at c54e8f7 and was stopped and restarted from the stage that changed
each time a run showed a cause. Stages that ran again and wrote the same
database (the lane's placement after each change to ``flow/spares.tcl``) let
the later stages skip. The partitions last ran at baa0f1c; the final-stage change that undoes resizes came later and ran at the top alone.

Changes against the closure build:

- spare flops on the nearest leaf at every level's clock tree stage, not at
  the top alone (the decision's 11 spare-flop clock pins at 112.3 ps);
- at the top, spare flops also taken onto leaves that clock spares alone,
  since the common step's rule (leaves of other registers only) left spares in
  the channels up to 170 um from their drivers, at 382 ps of clock slew on 10
  pins in a partial sign-off run of the first top of this build;
- the decision's status spare group wired in the base as the sticky-bit
  respin uses it (record *Decision sticky-bit respin*, section *Release
  build*), with the spare flop's ``D`` kept tied;
- in the ECO, scan-enable slew repaired again after the spare top-up (410 ps
  at one spare's ``SE`` in the closure build), the top's port-register moves
  held to 30 loads a leaf and 4 moved registers a leaf (leaves at 38 and 33
  loads in the closure build), and a 30 ps hold margin at the top, where the
  reroute had moved hold by 26 ps;
- in the ECO, no pin swaps in setup repair and the route guides dropped
  before the repairs, after OpenROAD crashed twice in the decision's second
  round::

     Signal 11 received
      2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
      3# odb::dbITerm::disconnect() in /usr/local/bin/openroad.bin
      4# rsz::SwapPinsMove::swapPins(...)

  and, with pin swaps left out and the guides dropped, from
  ``dbInst::swapMaster`` in a threshold-voltage swap. The cause was not
  found. Where the second round stops, make now keeps the first round's
  database and says so; the decision's first round had left setup at
  +14.0 ps and hold at +9.2 ps on its extracted wires.

Two stops came from the status group's wiring. ``odb`` refused to connect a
pin to a net already set dont_touch (ODB-0373 in the decision's placement),
and the decision's sign-off run then failed ``equiv`` on the spare flop whose
``D`` hung on its own loop::

   error registers: 1 of 2868 registers' next states are undecided: spare_status_0_sdfhx1

The decision's second round crashed at the same place on each rerun, so its
first round's database went on to the final stage. Every other round ran.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - Clock tree stage (setup, hold ps)
     - ECO round 1, extracted before (setup, hold ps)
     - ECO round 2, extracted before (setup, hold ps)
     - Final stage, extracted, after swaps (setup, hold ps)
   * - lane
     - +0.11, +10.01
     - +5.8, +1.5
     - -36.7, +15.1
     - +39.8, +18.0 (no swap)
   * - decision
     - +0.10, +9.31
     - +13.8, -5.4
     - +14.0, +9.2 (round stopped)
     - +14.0, +1.6 (no swap)
   * - top
     - -28.97, +9.93
     - -22.5, -11.7
     - -41.7, +5.1
     - +8.3, +19.0 (11 swaps from -57.4)

The first top of this build (before e09cc70), in a run of ``slack``,
``clocks`` and ``electrical`` only, met setup and hold and missed port skew
by 11.0 ps (61.0 ps at 34 of 216 port registers); the final top passes port
skew. Both missed the clock slew at spare flops::

   fail slew/func/TT: 438.8 ps (at most 60), spare_14_13_sdfhx1/CLK; 9 of 3720 pins over
   fail pulse_width/func/SS: -0.040555 ns (at least 0), spare_14_13_sdfhx1/CLK; 1 of 3720 endpoints miss

The top's own step moved 23 spare flops onto nearer leaves, and the common
step after it moved 26, since it takes only leaves of other registers and
moves any spare whose driver stands more than 15 um away, even to a leaf
further off. The fix is to let the common step keep a nearer leaf; it was not
made, since it changes the partitions' clock tree stage too.

The decision misses clock slew at one leaf (62.4 ps at TT against 60 ps, 2
of 2872 pins), whose buffer the tree builder left 29 to 44 um from all 15
registers that it clocks (``clknet_2_1_0_u_table/_15973_``). No spare flop is
on it.

Clean build
===========

The clean build rebuilt every level into an empty build folder on a new
machine of 15 cores, from ``make signoff`` started at 2bef75c on a clean
checkout, with six threads for each partition and eight for the top. It was
stopped once, after both partitions' final stages, for the hold step below,
and started again at 37efe0d. The lane's stages and the decision's stages up
to its ECO rounds kept their databases, since their inputs were unchanged; the
lane's final stage had already run with the new step and found nothing to
mend. The top was built once, at 37efe0d.

Changes against the release build:

- the common spare step of the clock tree stage moves a spare flop only to a
  leaf whose driver is nearer than its own (at the top, 0 moved and 41 kept
  after the top's own step had moved 32; in the release build the common step
  took 26 of them to far register leaves, up to 438.8 ps of clock slew);
- a leaf buffer that stands more than 20 um from every register that it
  clocks moves to their median before legalization::

     Leaf buffer clkbuf_2_1_0_u_table\/_15973_ moved to the median of its 15 registers, the nearest of which stood 28.9 um away
     Leaf buffer clkbuf_3_7__f__2273_ moved to the median of its 7 registers, the nearest of which stood 49.0 um away
     Leaf buffer clkbuf_4_5_0_clk_regs moved to the median of its 6 registers, the nearest of which stood 25.1 um away

  The first of these is the leaf that failed the decision's clock slew in the
  release build (62.4 ps against 60 ps); the decision's ``clocks`` now passes;
- the top's functional constraints drop the setup checks of the chain hops
  through the partitions' scan outputs, for the reason that they already gave
  for the top's scan ports (``u_lane1/scan_out[0]`` to ``u_lane2/scan_in[0]``
  missed by 2.4 ps in the release build). The scan shift check now fails if a
  scan input or a partition's scan output reaches anything but the chain;
- the final stage mends the last hold misses by slower threshold voltages on
  their data paths, keeping a swap only where the worst setup slack stays at
  or above zero and the endpoint gains.

The decision's second ECO round stopped again on an OpenROAD crash in
``repair_timing``, now at its first move::

   Signal 11 received
    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*) in /usr/local/bin/openroad.bin
    7# rsz::UnbufferMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

Four variants of the second round were run by hand on copies of the first
round's database, none of which went into the build:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Variant of the second round
     - Result
   * - nets renamed where a net shared its name with an instance (the SRAM
       tap delay buffers, which the round's SPEF could not annotate: 68
       STA-1652 warnings)
     - warnings gone, same crash
   * - ``-skip_buffer_removal -skip_buffering`` in setup repair
     - crash in ``grt::GlobalRouter::addDirtyNet`` from a threshold-voltage
       swap (``dbInst::swapMaster``)
   * - ``estimate_parasitics -placement`` before reading the SPEF
     - slack as before, then ``repair_design`` stops with EST-0104
       (inconsistent parasitics state)
   * - a full ``global_route`` before the repairs
     - RSZ-0074 in rebuffering (route to 1 of 12 pins of ``u_table/net6680``)

The resizer takes its estimates for changed nets from the global router on a
routed database, and the router's state there does not match the netlist; the
round that ran is the one whose database came straight from routing. The
first round's database therefore went on to the final stage again, with setup
-2.7 ps and hold -0.9 ps on its extracted wires, and the final stage's new
hold step mended both::

   Final: u_table/g_sram\[1\].u_sram/place4589 from BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R for hold at u_table/g_sram[1].u_sram/u_ram/wd_in[52], -0.9 to 1.6 ps
   Final: u_table/g_sram\[1\].u_sram/place4202 from BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R for hold at u_table/g_sram[1].u_sram/u_ram/wd_in[34], 1.9 to 4.2 ps
   Final: u_table/_20035_ from AOI211x1_ASAP7_75t_SL to AOI211x1_ASAP7_75t_L for hold at u_table/g_sram[1].u_sram/u_ram/wd_in[52], 1.6 to 4.5 ps
   Final: 10 threshold-voltage swaps chosen, setup 5.2 ps, hold 4.2 ps with them

The first run of the final stage with this step stopped in
``flow/final_swap.py``, which split the swap list on blanks while Tcl had
braced a name that holds a backslash; it now reads the list as Tcl lists.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - Clock tree stage (setup, hold ps)
     - ECO round 1, extracted before (setup, hold ps)
     - ECO round 2, extracted before (setup, hold ps)
     - Final stage, extracted, after swaps (setup, hold ps)
   * - lane
     - +0.11, +10.02
     - +7.1, +2.9
     - -38.9, +15.7
     - +16.3, +18.3 (no swap)
   * - decision
     - -0.18, +9.70
     - -2.0, -3.6
     - -2.7, -0.6 (round stopped)
     - +5.2, +4.2 (7 swaps for setup, 3 for hold)
   * - top
     - +0.45, +9.97
     - +2.7, -35.8
     - -20.7, +9.5
     - +20.1, +19.5 (3 swaps from -37.6)

Stage times on this machine: synthesis 44 s (decision) and 114 s (lane),
global placement 3 to 4 minutes, clock tree 8 to 11 minutes, detailed routing
12 to 15 minutes for a partition and 10 minutes for the top, each ECO round 12
to 14 minutes.

At the top, the ECO's spare top-up added ``spare_eco_1`` in the channel above
the decision for a repair buffer there (``wire8412``), and chained it to the
nearest scan flop, whose clock leaf and scan-enable driver stand about 140 um
away below the decision::

   Spares eco: spare_eco_1_sdfhx1 joins the chain and the clock net clknet_leaf_68_clk_regs 142.3 um away

Its clock pin reads 290.9 ps of slew at TT, and its scan enable and that of
``spare_14_13_sdfhx1`` in the same channel 371.9 and 345.8 ps at SS. The
nearest scan-enable driver to either is 78 to 115 um away and the nearest clock
leaf 26 to 64 um, so taking the nearest net alone does not mend them: the
channel above the decision holds no register and no scan-enable buffer, and
the routed nets run round the decision's east edge (``net15132`` 284 um,
``net4307`` 224 um, ``clknet_leaf_68_clk_regs`` 217 um, for drivers 140 um
away in a straight line), which the ECO's slew repair, on estimated wires,
does not see. These misses stand in ``signoff/pending``.

After the clean build, ``flow/spares_topup.tcl`` gained a step that the ECO
runs after the spare top-up: a spare flop whose scan-enable driver stands more
than 30 um away, or whose clock driver more than 15 um, moves to the nearest
scan-enable net (the port's own net left out) or the nearest register leaf
below the same port or gate whose driver is nearer. Its first form took SRAM
tap nets and the root delay chain as leaves and moved a ring-clock spare onto
``clk``, so leaves must now drive registers alone and hang below the same port
or gate. It was tried on a copy of the clean build's routed top through both
ECO rounds and the final stage (``build/ifd_top_trial``, by hand), and judged
by ``slack``, ``clocks`` and ``electrical`` alone; it is not in the clean
build. Round 1 moved 19 scan enables and the clock of ``spare_eco_1`` (onto
``clknet_leaf_29_clk_regs``, 63.8 um), round 2 two more and ``spare_eco_2``'s
clock. The run read setup +9.9 ps and hold +15.2 ps::

   PASS  slack        42 of 42 items passed, 92 s
   FAIL  clocks       16 of 17 items passed, 230 s
           fail pending/*: nothing fails under the pending row ifd_top:clocks: remove the row
   OPEN  electrical   13 of 19 items passed, 92 s
           fail slew/func/SS: 4 pins over; worst u_symbol/g_bank[0].pilots_stored$_SDFFE_PP0P_/SI 0.7503 ns (at most 0.25), spare_eco_2_sdfhx1/QN 0.7141 ns (at most 0.25)

Clock slew passes and the scan-enable misses are gone, but the spare that round
2 added in the channel drives its scan-chain neighbour 140 um away below the
decision, so the top-up must also chain a new spare to a flop in its own
channel. No whole run judged the trial.

The top-up then counted the spare flops already on a chain (a scan enable
connected and a scan input that no tie cell drives) as chain sites beside the
functional flops (f9c19ed). The same trial, repeated on the same copy from the
routed top through both ECO rounds and the final stage (28 minutes at 8
threads), chained the new spares 37.6 um (``spare_eco_1``, on
``clknet_leaf_29_clk_regs``) and 14.7 um (``spare_eco_2``) away, in place of
142.3 and 139.8 um, and 20 and then 1 spare scan enables moved to nearer nets.
The final stage read setup -6.6 ps on its extraction and chose 3
threshold-voltage swaps for +8.0 ps. Judged by ``slack``, ``clocks`` and
``electrical`` alone, with the old pending rows still in place::

   FAIL  electrical   19 of 20 items passed, 106 s
           fail pending/*: nothing fails under the pending row ifd_top:electrical: remove the row
   PASS  slack        42 of 42 items passed, 106 s
   FAIL  clocks       16 of 17 items passed, 234 s
           fail pending/*: nothing fails under the pending row ifd_top:clocks: remove the row
   figures: period_ns=1 setup_slack_ns=0.007598 hold_slack_ns=0.012038

Nothing fails under either row, so both rows left the pending list before the
next clean build.

Second clean build
==================

``make signoff`` ran once from a clean checkout at 525382a into an empty build
folder, on the same 15-core machine, with six threads for each partition and
eight for the top, and went through its phases without a stop: both
partitions to their views in 91 minutes, then the top's build (47 minutes)
beside the partitions' and respins' sign-off runs, the respin top, both tops'
sign-off runs and the project's own checks. Against the clean build it
carries the spare-net step of the ECO (5fb8651), the chain sites of the spare
top-up (f9c19ed) and, in the own checks only, the flat-timing fix (runs record
*Flat timing across the hierarchy*).

The flow's own figures, from the stage logs (extracted slack at the slow and
fast corners together, before each stage's repairs; the final stage's after
its threshold-voltage swaps):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - ECO round 1, before
     - ECO round 2, before
     - Final, extracted
     - Final, after swaps
   * - lane
     - setup +7.1, hold +2.9 ps
     - setup -44.2, hold +15.1 ps
     - setup +16.6, hold +18.2 ps
     - no swap
   * - decision
     - setup -2.0, hold -3.6 ps
     - setup +3.0, hold +3.7 ps: nothing to repair
     - setup +3.0, hold +3.3 ps
     - no swap
   * - top
     - setup +1.0, hold -29.3 ps
     - setup -16.3, hold +2.3 ps
     - setup -12.3, hold +6.6 ps
     - 11 swaps: setup +9.4, hold +6.6 ps

The decision's second round found nothing to repair and wrote its database
without calling ``repair_timing``, so the OpenROAD crash of the earlier builds
was not met. The ECO's spare top-up chained its new spares 13.7 to 34.6 um
from their chain neighbours (the top's ``spare_eco_0`` in the channel above
the decision 34.6 um away, on the spare-only leaf ``clknet_leaf_27_clk_regs``),
and the spare-net step moved 18 spare scan enables at the top, 5 in the lane
and 4 scan enables and 3 clocks in the decision.

The SRAM clock taps that the ECO set moved again with each reroute: the
lane's second round measured leads of 16.2 to 37.3 ps, the decision's 22.7 to
32.9 ps and the top's 15.0 to 42.6 ps.


The top's sign-off failed on port skew (54.4 ps at SS against 50 ps, 11 of
216 port registers, all ``u_report`` registers on the clock tree stage's port
leaves) and on the slew of two long nets (runs record *Sign-off*, section
*Second clean build*). Two repairs of the port skew were tried on copies of
this build's routed top, by hand, and neither went into the flow:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Attempt
     - Result
   * - final stage: a faster threshold voltage on the leaf buffer of each port
       register more than 40 ps from the mean, kept only where the port
       registers' distance beyond 40 ps falls and setup and hold stay at or
       above the lesser of 2 ps and where they stood (copy of
       ``5_4_eco.odb``, final stage only)
     - 8 leaves swapped; the worst port register from 53.5 to 50.4 ps on the
       flow's extraction. The leaf of the worst group (``clkbuf_port_leaf_1``)
       could not be swapped: setup then read -4.1 ps, since the ECO had
       already added hold buffers on ``report_ready``'s path for the late
       clock. Not judged by sign-off
   * - ECO: tap each port leaf whose registers arrive more than 25 ps after
       the mean on an earlier tree net within 60 um, with up to two 18 ps
       delay stages (copy of ``5_2_route.odb``, both ECO rounds and the final
       stage at 4 threads)
     - within 60 um of the report leaves the tree has only the gated
       branch's delay chain (585 to 720 ps) and leaves as late (854 to
       899 ps); one leaf moved to ``delaynet_1_clk`` with two stages. Sign-off
       ``clocks``: 51.9 ps, 3 of 216 port registers over (setup +5.1 ps, hold
       +15.7 ps, ``electrical`` passes on that copy)

The cause is the clock tree stage's tap for the port leaves, which it chooses
on placement estimates among nets of the right arrival; the routed tree put
them 41 and 50 ps late, and below the same gate near the report registers no
net of the right arrival stands. The fix belongs in that stage's choice (a
tap net at the leaves' level, with margin for the routed spread) or in a
dedicated branch for the port registers, not in a later swap.

Top ECO trial after the second clean build
==========================================

The top's port skew had one cause that the earlier attempts did not reach.
Timed on the sign-off parasitics of the second clean build, the 449 ungated
registers of the top came 39.0 ps after the mean of the core clock's 3,112
registers, and the 2,655 behind clock gates 6.0 ps before it. Nearly all port
registers are ungated (the pilot input registers at +41 to +44 ps, the report
registers on the port leaves at +50 to +54 ps). The clock tree stage had
balanced the two with a chain of four delay buffers (``delaybuf_18_clk`` to
``delaybuf_21_clk``, 30 ps each) on its placement estimate, and each reroute
moved the ungated branch later (+22.4 ps on the first ECO round's
extraction, +32.9 ps on the second's, +39.0 ps at sign-off).

The timing ECO now measures every branch below such a chain on the extracted
wires, midway between early and late as the port budgets' helper does, and
takes out as many of the chain's buffers as bring a branch that lies more than
20 ps after the mean nearest it. Two further changes went into the same
round. The slew repairs cut nets to 150 um and run again on the new global
routes, because the 185 um net into ``wire4385/A`` read 150 ps of slew on the
second round's extraction and 256 to 296 ps after the reroute, with the same
wire capacitance. Hold into the partitions is repaired against 25 ps of
uncertainty at their clock pins, for the 16.4 ps by which flat timing read a
lane input worse than the lane's view (record *Flat timing across the
hierarchy*).

The trial ran ``make views LEVEL=ifd_top`` at 419b9f1's ``flow/eco.tcl`` on a
copy of the second clean build's top, from its routed database (both ECO
rounds, final stage, 8 threads), and then ``signoff run signoff/ifd_top.toml
--only clocks,slack,electrical``. The first trial had the slew repair on the
global routes without the length cut, and kept the long net at 256.4 ps::

   ECO: clock branch below delaybuf_21_clk: 448 registers +27.5 ps from the mean 768.9 ps of 3111, 1 of its 4 delay buffers taken out, about +0.6 ps now
   ECO: clock branch below delaybuf_20_clk: 449 registers +14.7 ps from the mean 752.1 ps, kept
   ECO: 29 buffers added by the slew repair on the global routes
   PASS  electrical   19 of 19 items passed, 56 s
   PASS  slack        42 of 42 items passed, 57 s
   PASS  clocks       16 of 16 items passed, 116 s
         port_skew/func/SS/clk 0.03378 ns (at most 0.05), u_report.read_pointer[0]$_SDFF_PP0_/CLK at 0.7801, mean 0.7463; 0 of 216 port registers over

.. list-table:: Top, sign-off figures at SS unless named
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Second clean build
     - First trial
     - Second trial
   * - Port skew, func
     - 54.4 ps, 11 registers over
     - 29.3 ps, none over
     - 33.8 ps, none over
   * - Worst slew
     - 295.5 ps (``wire4385/A``)
     - 256.4 ps (``wire4385/A``)
     - 225.8 ps (``u_report.word_data[38]`` D)
   * - Setup, worst corner
     - +8.0 ps
     - +10.7 ps
     - +18.2 ps
   * - Hold, worst corner
     - +6.6 ps
     - +17.2 ps
     - +19.7 ps (FF)
   * - Flat timing, setup and hold
     - +3.0 ps, -9.8 ps
     - +3.0 ps, +3.3 ps
     - +3.0 ps, +3.3 ps

Flat timing (``scripts/flat_timing.tcl`` on each trial's sign-off probe)
passed both times. Its least hold is the decision's own ``g_sram[1]`` input
path (3.3 ps, as in the decision's sign-off), and its least setup the
decision's too. The partitions were not rebuilt in either trial, so
their databases and views are the second clean build's. The same ECO runs at
every level. Its balance step, run alone on the lane's and the decision's
inputs to both ECO rounds of the second clean build, took nothing out (the
latest branches at +18.7 ps in the lane and +8.8 ps in the decision). The
length cut and the slew repair on the global routes were not tried on the
partitions.

The second trial's database then went through a whole sign-off run
(``signoff run signoff/ifd_top.toml -j 6``, 59 minutes, DRC the longest at
3,532 s)::

   PASS  drc          3 of 3 items passed, 3532 s
   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 1284, recorded as 1308 (within 0.02)
   SIGNOFF FAIL ifd_top (not signed off): 28 passed; failed: record; open: ir; not applicable: frozen, antenna, rebuilt, faults

Every other check passed. ``ir`` is the ``tool:`` row, with the same figures
as before (1.0539% and 1.1414% at ``u_lane3``'s middle). The ``record``
failure comes from the checkout that the trial ran in, whose
``runs/signoff.csv`` was the first clean build's; the second clean build's
record holds 1,284 excepted endpoints, as the trial gave. The respin top,
which reuses this database, was not run on it.

Third clean build
=================

``make signoff`` ran from a clean checkout at 754ee7c into an empty build
folder, six threads for each partition and eight for the top, with the
trial's ECO changes above in the flow. The machine was replaced after the
run, so its stage logs are gone; the figures below were read from them during
the run (extracted slack at the slow and fast corners together, before each
stage's repairs; the final stage's after its swaps).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - ECO round 1, before
     - ECO round 2, before
     - Final, extracted
     - Final, after swaps
   * - lane
     - setup +7.1, hold +2.9 ps
     - setup -39.3, hold +14.5 ps
     - setup +16.9, hold +18.1 ps
     - no swap
   * - decision
     - setup -2.0, hold -3.6 ps
     - setup +1.2, hold +1.4 ps: nothing to repair
     - setup +1.2, hold +1.0 ps
     - 2 swaps: setup +1.2, hold +3.3 ps
   * - top
     - setup +41.5, hold -10.7 ps
     - setup +50.9, hold +5.1 ps
     - setup +34.4, hold +17.6 ps
     - no swap

At the top the first round took one of the four delay buffers above the
ungated branch out (``delaybuf_19``, the branch +23.3 ps from the mean), and
the second moved six port registers. Sign-off passed every check at the lane
and the decision and failed the top on clock slew alone (runs record
*Sign-off*, section *Third clean build*): two register clock pins at the far
end of long leaf nets read 64.5 and 73.3 ps. The ECO's clock-leaf step
(ab52f20) was tried on a copy of this top from its routed database and passed
``clocks``, ``slack`` and ``electrical``; the figures are in that record.

Sixth clean build
=================

The sixth clean build started from a clean checkout at 0f6b1de into an empty
build folder at 09:06, six threads for each partition and eight for the top,
with the views' derates and slew tables and the top's ECO against both
revisions' partition views. Both partitions' stage logs repeat the fifth
build's to the last digit up to their views, since no input of those stages
changed, and their views differ by the rewrite alone (lane checks 12.6 to
16.9 ps harsher at FF and up to 32.7 ps at SS, decision up to 17.7 and 33.7
ps). The top's stages differ from the floorplan on, since they read the
partitions' views.

The top's first ECO round (before: setup +9.4 ps, hold -23.8 ps on the
extracted wires) stopped in hold repair with ``RSZ-0060`` (maximum buffer count
reached): 4,472 endpoints, 5,868 buffers, which is the tool's default cap of
20% of the instances, with the worst hold at +12.4 ps against the 20 ps
margin. The endpoints are nearly all the top's own scan-in paths, as in every
build before. With the cap at 40% (3809488) the round inserted 6,155 hold
buffers, the second round (before: +25.4 and +2.8 ps) 458 more, against 4,253
and 698 in the fifth clean build, which repaired with 25 ps of hold
uncertainty at the partitions' clock pins and the partitions' release 1.0
views. The ECO took out two of the five delay buffers below
``delaybuf_24_clk`` (437 registers, +55.6 ps from the mean) in the first
round and kept the branch in the second (+18.5 ps). Global routing ended
with no overflow (usage 6.35%), and every detailed route with no router
violation.

The final stage read setup -17.5 ps and hold +4.8 ps on the final extraction,
and two threshold-voltage swaps brought setup to +10.7 ps. The sign-off run of
that database (at 3809488) failed ``electrical`` on one pin: ``place3337/A``
at 265.2 ps against 250 ps at SS, driven by ``wire15200``, a ``BUFx2`` of the
ECO's slew repair on 31.4 fF of wire that the second round's reroute had left
long. The final stage now swaps the driver of every pin over 235 ps to a
faster threshold voltage where setup and hold allow (590a7c7). On the same
database it made four swaps (``wire15200`` to SLVT, 238.9 ps in a trial
session on the sign-off's parasitics, ``place3579`` to SLVT and ``wire15664``
to LVT, then SLVT), and the stages from the final one on ran again.

Fifth clean build
=================

``make signoff`` ran from a clean checkout at 99e4f59 into an empty build
folder on a replaced machine of the same kind (15 cores), six threads for
each partition and eight for the top, with no input of a flow stage changed
since ab52f20. CI (``.ci/run``) ran beside the partitions' builds for its
first 19 minutes. The decision reached its views at 00:43 and the lane at
01:13 (61 and 91 minutes after the start), the top at 02:09, and the tops'
sign-off runs ended at 03:27. Every stage log gives the same figures as the
fourth clean build's, to the last digit: ECO round 1 before, lane setup +7.1
and hold +2.9 ps, decision -2.0 and -3.6 ps, top +41.5 and -10.2 ps; round 2
before, lane -39.3 and +14.5 ps, decision +1.2 and +1.4 ps (nothing to
repair); final, lane +16.9 and +18.1 ps with no swap, decision +1.2 and +3.3
ps after 2 threshold-voltage swaps for hold, top +12.0 and +16.6 ps with no
swap. The top's ECO made the same changes (one delay buffer out below
``delaybuf_19_clk``, the SRAM tap of ``u_sequence/g_sram[2]`` moved to
``delaynet_13_clk`` at about 15.8 ps of lead, the two reset synchroniser
registers moved to ``clknet_leaf_38_clk_regs``, two registers over 62 ps of
clock slew on leaf buffers of their own). Global routing ended with no
overflow at every level (total usage 18.6% in the lane, 23.9% in the
decision, 6.4% at the top), and every detailed route and ECO route with no
router violation. The routed pictures in ``doc/images/`` now come from this
build (``reports/routed.png`` of each level, scaled with ImageMagick to 600,
600 and 1,000 pixels wide); against the fourth build's they differ by 1.2% RMS
at the top; the fourth build's layouts are gone, so whether the difference lies in the layout or in the drawing was not read.

Fourth clean build
==================

``make signoff`` ran from a clean checkout at ab52f20 into an empty build
folder on a new machine of the same kind (15 cores), six threads for each
partition and eight for the top, with the ECO's clock-leaf step in the flow.
Both partitions reached their views in 65 minutes side by side, the top's
build took 50 minutes beside the partitions' and respins' sign-off runs, and
the tops' sign-off runs ended 3 hours 14 minutes after the start. The flow's
own figures, from the stage logs (extracted slack at the slow and fast
corners together, before each stage's repairs; the final stage's after its
swaps):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - ECO round 1, before
     - ECO round 2, before
     - Final, extracted
     - Final, after swaps
   * - lane
     - setup +7.1, hold +2.9 ps
     - setup -39.3, hold +14.5 ps
     - setup +16.9, hold +18.1 ps
     - no swap
   * - decision
     - setup -2.0, hold -3.6 ps
     - setup +1.2, hold +1.4 ps: nothing to repair
     - setup +1.2, hold +1.0 ps
     - 2 swaps: setup +1.2, hold +3.3 ps
   * - top
     - setup +41.5, hold -10.2 ps
     - setup +45.0, hold +9.0 ps
     - setup +12.0, hold +16.6 ps
     - no swap

The partitions repeat the third clean build stage for stage. At the top the
first round took one of the three delay buffers below ``delaybuf_19_clk``
out (445 ungated registers +23.3 ps from the mean of 3,108) and the
clock-leaf step buffered two registers (``u_pilot/east_last`` on
``clknet_3_2__leaf_u_pilot/_1759_`` and one on ``clknet_leaf_0_clk``); the
second round buffered 6 and 4 ``u_symbol`` registers on two leaves of
``u_symbol``'s gated tree, as the trial on the third build's top did. The
top's sign-off run passed every check but the static drop (runs record
*Sign-off*, section *Fourth clean build*). Global routing had no overflow and
every detailed route ended with no router violation at every level.
