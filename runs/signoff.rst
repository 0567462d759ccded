========
Sign-off
========

Sixth clean build
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Command
   * - every level and respin, sixth clean build
     - ``signoff run signoff/LEVEL.toml -j 2 --release --out build/signoff/LEVEL``
       for the partitions and respins, ``-j 6`` for the two tops, each beside
       ``signoff run signoff/LEVEL.toml -j 2 --only timing,layout,bench --record
       --out build/signoff/record/LEVEL``, then the project's own checks four at a
       time

The build folder started empty, from a clean checkout at 0f6b1de, at 09:06,
and was carried on three times with ``make``'s own targets, in the order that
``make signoff`` runs them:

- At 10:57, after both partitions' views: sign-off refuses ``--record`` beside
  ``--release`` ("CI and releases compare figures with the record; write it in
  a run of your own"), so every run stopped at once. ``make signoff`` was
  started again at 8e99ab5, with each whole run applying the release bars and
  a partial run of its own recording the figures; the stage runner kept every
  stage that had finished, and made again the two that had been stopped (the
  top's clock tree and the lane respin's views).
- At 11:41 the top's first ECO round stopped on ``RSZ-0060`` (run record *Back
  end*, section *Sixth clean build*). The hold repair's cap was raised at
  3809488, and the top's build, the respins' whole runs and, after the top's
  views, the respin top and both tops' runs were started as ``make`` targets.
- The tops' runs at 3809488 failed ``electrical`` on one pin (``place3337/A``,
  265.2 ps against 250 ps at SS). They were stopped, the final stage's slew
  swap was added at 590a7c7, and the top's stages from the final one on, the
  respin top and both tops' runs were made again.

The recording runs of the respins at 8e99ab5 also failed on ``goals``, whose
figures come from the ``frozen`` check that they do not run, after writing
their figures; they were run again without the goals at 74e9e60. The
checkout was brought forward by ``git pull`` at each restart and never
changed otherwise, and ``signoff/pending`` held no row while the runs ran. The
verdict lines are the command's own::

   SIGNOFF PASS ifd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifd_decision: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ifd_lane_rounding: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ifd_decision_sticky: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ifd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ifd_top_respin: 31 passed; not applicable: antenna, rebuilt, faults

The tops' static drop, judged against the new share::

   ifd_top         PASS  ir  2 of 2 items passed, 974 s
                   drop/VDD: 1.0537 % (at most 1.25), 7.38 mV at u_lane3 (421.476, 57.153)
                   drop/VSS: 1.1414 % (at most 1.25), 7.99 mV at u_lane3 (421.476, 57.537)
   ifd_top_respin  PASS  ir  2 of 2 items passed, 891 s
                   drop/VDD: 1.0537 % (at most 1.25), 7.38 mV at u_lane3 (421.476, 57.153)
                   drop/VSS: 1.1413 % (at most 1.25), 7.99 mV at u_lane3 (421.476, 57.537)

The partitions read 0.58% (lane, 4.04 mV on VSS) and 0.41% (decision, 2.86 mV)
against 0.75%, in both revisions. The tops' DRC took 3,618 s and 3,639 s, and
each whole run's ``record`` check passed 18 of 18 figures against the
recording runs. The tops' power is 253.01 mW and 252.99 mW, each the sum of its own cells' and its partitions' runs (``top_ir``, below).

The top's least setup slack (+9.9 ps at SS) is on ``report_ready`` into the
report buffer's clock gate ``_3901_/ENA``, and its least hold slack (+4.8 ps
at FF) is on ``u_report.word_data[34]`` into ``u_report.buffer_entry[7][34]``.
Port skew is 28.0 ps (functional mode, SS) and the clock slew 52.5 ps (TT),
at a spare flop that the ECO added (``spare_eco_5_sdfhx1``).

The project's own checks ran four at a time after the tops' runs, as
``make signoff``'s last phase, from the checkout at 590a7c7, whose flat
merge already counts every coupling capacitor to ground. ``scan_shift`` failed at once there, since a change made for the
view comparison named the linked build folder by its resolved path; it was run
again at e521790, which names it as the checkout's ``build``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figures
   * - flat timing
     - PASS
     - base: functional SS setup +1.2 ps, FF hold +3.3 ps (both inside the
       decision), shift SS setup +684.2 ps, FF hold +3.3 ps; respin
       hierarchy: +1.1 and +3.3 ps, shift +684.2 and +3.3 ps
   * - view comparison
     - FAIL
     - 9,904 failing rows of 31,320 over both revisions, both modes and three
       corners. Partition pins, base, functional: hold at most 29.1 ps kinder
       at SS (``u_lane1/scan_out[0]``), 19.3 ps at TT, 13.8 ps at FF, 508
       pins failing at each corner; setup at most 3.5 to 3.6 ps kinder (181,
       92 and 115 pins); nothing more than 1.0 ps harsher in the functional
       mode, 5.8 ps in shift (``u_decision/scan_in[0]``). Top ports: ``rst_n``
       setup 704.9 ps kinder at SS, ``report_data`` hold up to 38.6 ps
       kinder. Kept in ``signoff/pending`` as the project's own row
   * - scan shift
     - PASS (run again at e521790)
     - every chain shifts at every level: lane 8 chains of 717 to 729 flops
       (5,778 scan and 155 spare flops, all on chains), decision 8 of 352 to
       372 (2,872 and 95), top 9 chains, 8 of 3,607 to 3,673 flops through
       all five partitions and one of 589 (3,699 and 140); 0 wrong bits
   * - four-state reset
     - PASS
     - no unknown control output after reset at any level
   * - state assertions
     - PASS
     - 66 of 66 runs, starts at 0 and 1, in 50 s
   * - targets
     - FAIL (1 of 85)
     - the top's SRAM clock lead at SS, 13.4 to 53.1 ps against 15 to 50 ps
       (``u_sequence/g_sram[2]`` 13.4 ps, ``g_sram[0]`` 53.1 ps, after the
       second ECO round's reroute). Every other line passed: utilization on
       the floorplan 54.8% (lane) and 52.5% (decision), 57.6% and 56.1% in the
       final databases, the top 68.8% and 69.6% as figures; spares 2.07%,
       2.38%, 4.03%, none beyond 15 um (worst 9.6, 10.7 and 13.1 um); SLVT
       0.9%, 4.2%, 3.1%; lane and decision SRAM lead 16.0 to 36.9 and 22.8
       to 32.6 ps; decision turnaround 7 cycles; idle power 6.0% (6.841
       against 113.781 mW)
   * - negative tests
     - PASS
     - every case failed as it must, among them the underated lane view
       (``u_lane0/cmd_kind[0]`` hold 21.0 ps kinder at FF), the eased arc
       (``u_lane0/cmd_bank`` setup 152.4 ps kinder), a lane's own drop of
       13.5 mV (14.44 mV against 14), a top run without the decision's power
       (218.172 against 253.013 mW), the grown floorplan (49.8% against
       54%) and each of the three mutants of internal state
   * - top static drop
     - PASS, both revisions
     - VDD 2.96 mV (0.42%) at the top's own cells, 3.90 mV (0.56%) at a
       lane's pins with the lane's own drop; VSS 3.33 mV (0.48%) and 4.83 mV
       (0.69%); limits 8.75 and 14 mV. Power: 4 x 47.260 + 34.840 + 29.133 mW
       own = 253.013 mW, the base top's run; 4 x 47.256 + 34.840 + 29.131 =
       252.993 mW, the respin top's
   * - layer comparison, lane, decision and top
     - PASS
     - no difference on any layer through M1 and the Vt and boundary layers

``make handoff`` then collected all six levels (104 files a base level, 105
a respin level, every verdict PASS; ``COMPLETE`` lists none as not built).

Fifth clean build
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Command
   * - every level and respin, fifth clean build
     - ``make signoff`` from a clean checkout at 99e4f59 into an empty build
       folder: ``signoff run signoff/LEVEL.toml -j 2 --record --out build/signoff/LEVEL``
       for the partitions and respins, ``-j 6`` for the two tops, then the
       project's own checks four at a time

The machine had been replaced again, and the fourth clean build's folder had
gone with it, so every level was built again from nothing. 99e4f59 differs
from ab52f20 in bench cases, documents, the project's own checks and the
order in which ``make signoff`` runs those checks; no input of a flow stage
changed. ``make signoff`` ran every phase in one invocation (started 23:42,
the tops' verdicts at 03:27, the last own check at 04:05, 4 hours 24 minutes after the start), and no run was
stopped or repeated; the checkout and the pending list were not changed while
it ran. The verdict lines are the command's own::

   SIGNOFF PASS ifd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ifd_decision: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ifd_lane_rounding: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ifd_decision_sticky: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ifd_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN ifd_top_respin (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The tops' static drop, with the pending rows' reasons shortened::

   OPEN  ir           0 of 2 items passed, 1030 s
           fail drop/VDD: 1.0537 % (at most 1), 7.38 mV at u_lane3 (421.476, 57.153) [open: tool: ...]
           fail drop/VSS: 1.1414 % (at most 1), 7.99 mV at u_lane3 (421.476, 57.537) [open: tool: ...]
           note: static, with ideal supplies: VDD over its 291 pin shapes on M7; VSS over its 291 pin shapes on M7

The ``tool:`` row was tried again in this run, with signoff 1.6d, and gave
the same figures as in every build before (the respin top 1.0537% and
1.1413%). ``runs/signoff.csv`` as the run rewrote it is equal, byte for byte,
to the fourth clean build's: every recorded figure of all six levels repeated,
since no stage input changed and each stage ran at the same thread count. The
top's DRC took 4,579 s and the respin top's 4,602 s.

The top's least setup slack (+10.5 ps at SS) is on the input port
``report_ready`` into ``u_report.buffer_count[3]``. Read in this run's
``timing/func/SS/setup.rpt``: the input's 500 ps budget counts from the
command's reference pin ``u_pilot/head_beat[103]$_DFFE_PP_/CLK``, which the
clock reaches at 789.5 ps, while the capturing register sits on the port
registers' branch at 699.3 ps, 90 ps earlier; the input path then carries two
hold buffers (57 ps) and the port buffer before four gates. The capture
register is within the port skew limit (the port registers' mean is 736.2
ps), so the margin is the spread between the reference pin and the port
branch.

The project's own checks, run by the same ``make signoff``, four at a time,
all passed (``make`` summary: every sign-off run and every own check
passed):

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figures
   * - flat timing
     - PASS
     - functional SS setup +1.2 ps, FF hold +3.3 ps (both inside the
       decision); shift SS setup +685.6 ps, FF hold +3.3 ps
   * - scan shift
     - PASS
     - every chain shifts at every level: lane 8 chains of 717 to 729 flops
       (5,778 scan and 155 spare flops, all on chains), decision 8 of 352 to
       372 (2,872 and 95), top 9 chains, 8 of 3,609 to 3,685 flops through
       all five partitions and one of 586; 0 wrong bits
   * - four-state reset
     - PASS
     - no unknown control output after reset at any level; at the top 1,500
       clock cycles checked after both resets, 0 unknown port cycles
   * - targets
     - PASS (74 targets)
     - layout, spares (2.07%, 2.38%, 4.14%; 0 instances beyond 15 um, worst
       9.6, 10.7 and 12.6 um on the final databases), SLVT (0.9%, 4.2%,
       0.6%), SRAM clock lead at SS (lane 16.0 to 36.9 ps, decision 22.8 to
       32.6 ps, top 17.6 to 30.5 ps), decision turnaround 7 cycles,
       idle power 6.0% of busy (standard cells 6.763 against 112.743 mW on the
       netlists, all pins annotated; limit 15%)
   * - negative tests
     - PASS
     - every case failed as it must, the spare coverage case with 1,125 of
       49,980 lane instances beyond 15 um (worst 27.5 um) once the groups
       near one corner are removed
   * - top static drop
     - PASS
     - VDD 3.36 mV (0.53%) at the top's own cells, 3.90 mV (0.62%) at a
       lane's pins with the lane's own drop; VSS 3.20 mV (0.51%) and 4.83 mV
       (0.77%); limits 6.3 and 12.6 mV
   * - layer comparison, lane
     - PASS
     - no difference on any layer through M1 and the Vt and boundary layers
   * - layer comparison, decision
     - PASS
     - as the lane
   * - layer comparison, top
     - PASS
     - as the lane

``make handoff`` then collected all six levels (104 files a base level, 105
a respin level; ``COMPLETE`` lists none as not built).

Fourth clean build
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Command
   * - every level and respin, fourth clean build
     - ``make signoff`` from a clean checkout at ab52f20 into an empty build
       folder: ``signoff run signoff/LEVEL.toml -j 2 --record --out build/signoff/LEVEL``
       for the partitions and respins, ``-j 6`` for the two tops

The machine had been replaced since the third clean build, so every level was
built again from nothing. ``make signoff`` ran every phase in one invocation
(started 19:28, the tops' verdicts at 22:42), and no run was stopped or
repeated; the checkout and the pending list were not changed while it ran.
The lines below are the command's own, with passed and not-applicable checks
and the pending rows' reasons shortened::

   SIGNOFF PASS ifd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ifd_decision: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ifd_lane_rounding: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ifd_decision_sticky: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   OPEN  ir           0 of 2 items passed, 906 s
           fail drop/VDD: 1.0537 % (at most 1), 7.38 mV at u_lane3 (421.476, 57.153) [open: tool: ...]
           fail drop/VSS: 1.1414 % (at most 1), 7.99 mV at u_lane3 (421.476, 57.537) [open: tool: ...]
   SIGNOFF OPEN ifd_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  ir           0 of 2 items passed, 969 s
           fail drop/VDD: 1.0537 % (at most 1), 7.38 mV at u_lane3 (421.476, 57.153) [open: tool: ...]
           fail drop/VSS: 1.1413 % (at most 1), 7.99 mV at u_lane3 (421.476, 57.537) [open: tool: ...]
   SIGNOFF OPEN ifd_top_respin (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Both tops pass every check but the static drop, whose ``tool:`` row was
tried again in this run with signoff 1.6d and gave the same figures as in
every build before. The top's clock items, which failed in the third clean
build, pass with the ECO's clock-leaf step::

   port_skew/func/SS/clk: 0.024256 ns (at most 0.05), u_report.report_first$_SDFFE_PP0P_/CLK at 0.7604, mean 0.7362; 0 of 216 port registers over
   slew/func/TT: 46.431 ps (at most 60), u_symbol/hypothesis_id[130]$_DFFE_PP_/CLK; 0 of 3722 pins over
   slew/func/SS: 0 pins over; worst u_report.word_data[14]$_DFFE_PP_/D 0.2164 ns (at most 0.25)

Both respins pass ``frozen`` with every layer through M1, and the respin top
passes ``levels`` against the respun partitions' runs.

.. list-table:: Against the third clean build
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Third clean build (754ee7c)
     - Fourth clean build (ab52f20)
   * - lane setup, hold
     - +16.9 ps, +18.1 ps
     - +16.9 ps, +18.1 ps
   * - decision setup, hold
     - +1.2 ps, +3.3 ps
     - +1.2 ps, +3.3 ps
   * - top setup, hold
     - +39.3 ps, +17.6 ps
     - +10.5 ps, +16.6 ps
   * - top clock slew (TT)
     - 64.5 ps at 2 of 3,722 pins
     - 46.4 ps, passes
   * - top port skew (SS)
     - passed
     - 24.3 ps
   * - decision sticky bit
     - FAIL on ``routing`` in the run (a duplicate held via), PASS rebuilt at 183b3cf
     - PASS
   * - top static drop (the command's model)
     - 1.054% and 1.141%
     - 1.054% and 1.141%

The partitions' figures repeat the third clean build's to the last digit:
their stage inputs did not change, at the same thread counts. The top's
least setup slack (+10.5 ps at SS) is now on the input port ``report_ready``
into ``u_report.buffer_count[3]``, a port-budget path whose launch counts
from the mean clock arrival; the third build's worst path went with its
reports, so the cause of the drop from +39.3 ps was not read.

The project's own checks then ran one at a time. Flat timing passed (SS setup
+1.2 ps, FF hold +3.3 ps, both inside the decision) and so did the scan shift
simulation (8 lane chains of 717 to 729 flops, 8 decision chains of 352 to
372, 9 top chains of up to 3,685 flops through the partitions, every scan and
spare flop on a chain). The machine then stopped, and the build folder went
with it. Before that, a second checkout at 9037465 (tests, documents and
checks only after ab52f20), pointed at the same build folder, had run the
four-state reset simulation (PASS), the top's static drop
(``scripts/top_ir.tcl``, PASS: 3.36 mV or 0.53% at the top's own cells on
VDD, 4.83 mV or 0.77% at a lane's pins on VSS with the lane's own drop) and
the targets script, whose layout, spare, threshold-voltage, SRAM lead and
turnaround lines had all passed when it stopped, in its idle power part. The
negative tests and the three layer comparisons did not run on this build.

Third clean build
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Command
   * - every level and respin, third clean build
     - ``make signoff`` from a clean checkout at 754ee7c: ``signoff run signoff/LEVEL.toml --record --out build/signoff/LEVEL``
       for each level as in the second clean build
   * - decision respin, rebuilt
     - ``make sticky-views STICKY_BUILD=build/ifd_decision_sticky_fix`` at 183b3cf, then
       ``signoff run signoff/ifd_decision_sticky.toml -D layout=build/ifd_decision_sticky_fix -j 3 --record --out build/signoff/ifd_decision_sticky_fix``

The checkout was moved forward while the run went on, before any respin stage
or sign-off run had started: to 06d3024 and cb8fa52 (the respins' held access
vias, ``eco/`` and the pending list only) and, after the sticky-bit ECO had
already run at cb8fa52, to 183b3cf. None of these commits changes an input of
the base levels' stages. The machine was then replaced, and the build folder,
the logs and the reports went with it; the figures below come from the run's
``--record`` lines and from the verdict lines as they were read during the
run.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Level
     - Verdict
     - Figures and misses
   * - lane
     - PASS
     - setup +16.9 ps, hold +18.1 ps, port skew 35.2 ps, clock slew 32.2 ps
       (TT), static drop 0.58%, 47.26 mW, 45,405 cells
   * - decision
     - PASS
     - setup +1.2 ps, hold +3.3 ps, port skew 44.0 ps, clock slew 48.5 ps,
       static drop 0.41%, 34.84 mW, 24,572 cells; the final stage made two
       threshold-voltage swaps for hold
   * - lane rounding
     - PASS
     - ``frozen`` passes with every layer through M1, the layer comparison
       empty
   * - decision sticky bit, in the run
     - FAIL
     - ``routing``: a cut short on V1 of ``spare_status_0_tie_lo`` at
       (127.629, 23.103): the ECO at cb8fa52 appended its held base via to a
       wire on which the router had already placed one at the same spot
   * - decision sticky bit, rebuilt at 183b3cf
     - PASS
     - 29 passed; setup +1.1 ps, hold +3.3 ps; the ECO log counts no VIA12
       new or gone
   * - top
     - FAIL
     - ``clocks``: clock slew 64.5 ps (TT) at ``u_pilot/east_last``'s clock
       pin and one more of 3,722 clock pins over 60 ps (the spare flop
       ``spare_18_5_sdfhx1``, 73.3 ps at SS); ``ir`` open on its ``tool:``
       row (1.0537% and 1.1414%); every other check passed; flow setup +34.4
       ps, hold +17.6 ps
   * - respin top
     - FAIL
     - ``clocks`` as the top, ``levels`` (the sticky-bit report of the run
       read FAIL), ``ir`` open

Flat timing passed (SS setup +1.2 ps, FF hold +3.3 ps, both inside the
decision). The other own checks had not reported when the machine was
replaced.

The two over-limit clock pins are registers at the far end of a leaf net,
where the leaf buffer drives a long wire: the ECO's first round took one delay
buffer out of the chain above the port registers (``delaybuf_19``) and its
second moved six port registers onto port leaves, which lengthened those
leaves. The timing ECO now (ab52f20) measures every register clock pin at SS on
the extracted wires, and where a pin's slew exceeds 62 ps (about 55 ps at TT, by the
SS/TT ratio of 1.13 measured on that top, 5 ps inside the limit) it moves that leaf's far registers
to a ``BUFx4_ASAP7_75t_R`` placed at their centre, set as a clock net. The
partitions' worst clock slews (32.2 and 48.5 ps at TT) stay under it.

A copy of this build's routed top, run from its routed database through both
ECO rounds and the final stage at ab52f20 (8 threads), buffered
``u_pilot/east_last`` on ``clknet_3_2__leaf_u_pilot/_1759_`` and one
register on ``clknet_leaf_0_clk`` in the first round, and 6 and 4 fresh
``u_symbol`` registers on two leaves in the second. Its final stage read setup
+12.0 ps and hold +16.6 ps; ``signoff run --only clocks,slack,electrical`` on
it passed all three (port skew 24.3 ps, clock slew 46.4 ps, setup +10.5 ps,
hold +16.6 ps, worst slew 216.4 ps). Its whole run was cut off by the machine's
replacement and has no verdict.

Second clean build
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Command
   * - every level and respin, second clean build
     - ``make signoff`` from a clean checkout at 525382a: ``signoff run signoff/LEVEL.toml -j 2 --record --out build/signoff/LEVEL``
       for the partitions and respins, ``-j 6`` for the two tops

Each run judged the second clean build of its level (*Back end*, section
*Second clean build*). ``make signoff`` ran every phase in one invocation, and
no run was stopped or repeated; the pending list was not changed while it ran.
The lines below are the command's own, with passed and not-applicable checks
and the pending rows' reasons left out.

Lane and decision::

   SIGNOFF PASS ifd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ifd_decision: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lane rounding respin::

   OPEN  frozen       7 of 8 items passed, 161 s
           fail layer/M1: 2 changes: est_guard_i (VIA12 new at 101.457 82.125), round_carry_i (VIA12 gone from 101.439 82.197)
   SIGNOFF OPEN ifd_lane_rounding (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Decision sticky-bit respin::

   OPEN  frozen       7 of 8 items passed, 90 s
           fail layer/M1: 5 changes: _0547_ (VIA12 new at 128.115 22.797), limit_sticky (VIA12 gone from 127.089 23.175), limit_sticky_next (VIA12 new at 128.385 22.905), net7555 (VIA12 new at 108.243 18.711), spare_status_0_tie_lo (VIA12 gone from 125.973 23.409)
   SIGNOFF OPEN ifd_decision_sticky (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Top::

   FAIL  electrical   13 of 19 items passed, 107 s
           fail slew/func/SS: 2 pins over; worst wire4385/A 0.2955 ns (at most 0.25), u_lane3/scan_in[7] 0.2613 ns (at most 0.25)
           fail slew/func/TT: 1 pins over; worst wire4385/A 0.2908 ns (at most 0.25)
           fail slew/func/FF: 1 pins over; worst wire4385/A 0.2903 ns (at most 0.25)
           (the same three in shift)
   FAIL  clocks       15 of 16 items passed, 274 s
           fail port_skew/func/SS/clk: 0.054432 ns (at most 0.05), u_report.read_pointer[0]$_SDFF_PP0_/CLK at 0.8135, mean 0.7591; 11 of 216 port registers over
   OPEN  ir           0 of 2 items passed, 785 s
           fail drop/VDD: 1.0539 % (at most 1), 7.38 mV at u_lane3 (421.476, 57.153)
           fail drop/VSS: 1.1414 % (at most 1), 7.99 mV at u_lane3 (421.476, 57.537)
   SIGNOFF FAIL ifd_top (not signed off): 26 passed; failed: clocks, electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Respin top, the same two failures and the same drop, and::

   OPEN  levels       0 of 2 items passed, 0 s
           fail ifd_lane: build/signoff/ifd_lane_rounding/report.json says OPEN
           fail ifd_decision: build/signoff/ifd_decision_sticky/report.json says OPEN
   SIGNOFF FAIL ifd_top_respin (not signed off): 26 passed; failed: clocks, electrical; open: ir, levels; not applicable: antenna, rebuilt, faults, record

The top's spare-flop slew items of the clean build are gone, as the trial on
its routed copy showed, and two new misses came instead, neither under a
pending row, so both tops read FAIL:

- port skew: the report registers (``u_report.read_pointer``,
  ``report_first``, ``report_last``, ``write_pointer``) arrive 54 to 60 ps
  after the mean of the core clock's 3,112 registers at SS (813.5 against
  759.1 ps; the clean build had them at 803 to 808 against 767.9, 40.7 ps).
  The clock tree stage hung them on port leaves of their own on placement
  estimates (within 20 ps there), and the ECO's port-register step moved six
  of them onto those leaves, whose routed means were 41 and 50 ps after the
  mean, since no other leaf below the same gate within 30 um was nearer;
- slew: ``wire4385`` (a repair buffer at 330, 152) is driven from
  ``wire8475`` at (193, 104), 185 um away in a straight line, and the lane 3
  chain input ``scan_in[7]`` from ``place4030`` 130 um away; the ECO's slew
  repair sizes such nets on straight-line estimates after the reroute.

.. list-table:: Against the clean build
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Clean build
     - Second clean build
   * - lane setup, hold
     - +16.3 ps, +18.3 ps
     - +16.6 ps, +18.2 ps
   * - decision setup, hold
     - +5.2 ps, +4.2 ps
     - +3.0 ps, +3.3 ps
   * - top setup, hold
     - +20.1 ps, +19.5 ps
     - +8.0 ps, +6.6 ps
   * - top clock slew (TT)
     - 290.9 ps at 1 pin (``spare_eco_1``)
     - 53.4 ps, passes
   * - top slew (SS)
     - 371.9 ps at 3 spare pins
     - 295.5 ps at 2 pins (``wire4385/A``, ``u_lane3/scan_in[7]``)
   * - top port skew
     - 40.7 ps
     - 54.4 ps at 11 of 216 port registers
   * - top static drop (the command's model)
     - 1.054% and 1.141%
     - 1.054% and 1.141%

The respin top's DRC took 3782 s of its run, beside the top's run.

Clean build
===========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Command
   * - each level and respin, clean build
     - ``make signoff-LEVEL``, that is ``signoff run signoff/LEVEL.toml -j 2 --record --out build/signoff/LEVEL``
       for the partitions, ``-j 6`` for the two tops

Each run judged the clean build of its level (*Back end*, section *Clean
build*). ``make signoff`` ran the partitions' runs beside the top's build. The
decision's first run read the pending row ``ifd_decision:clocks``, which had
been removed a few minutes after that run began, once a run of ``clocks`` and
``slack`` alone on the same database had passed, and it failed on that stale
row; it was stopped and repeated with ``make signoff-ifd_decision``. Stopping
it also stopped the recipe of that phase, so make did not go on, and the rest
was run by its own targets: the sticky-bit respin's run, the respin top's
views, both tops' runs and the project's own checks, all on the databases that
``make signoff`` had built. The respin top's first run read its static drop
before the sticky-bit respin's run had written its report (``macro.report:
there is no file build/signoff/ifd_decision_sticky/report.json``), so it was
stopped and repeated after that run. The pending list changed between runs,
the flow and the constraints did not. The lines below are the command's own,
with passed and not-applicable checks left out.

Lane and decision::

   SIGNOFF PASS ifd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ifd_decision: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lane rounding respin::

   OPEN  frozen       7 of 8 items passed, 162 s
           fail layer/M1: 2 changes: est_guard_q (VIA12 new at 96.417 88.605), round_carry_q (VIA12 gone from 96.417 88.749)
   SIGNOFF OPEN ifd_lane_rounding (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Decision sticky-bit respin::

   OPEN  frozen       7 of 8 items passed, 79 s
           fail layer/M1: 3 changes: limit_sticky (VIA12 new at 127.089 22.995), net7555 (VIA12 new at 113.841 23.535), spare_status_0_tie_lo (VIA12 gone from 125.973 23.409)
   SIGNOFF OPEN ifd_decision_sticky (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Top::

   OPEN  electrical   13 of 19 items passed, 139 s
           fail slew/func/SS: 3 pins over; worst spare_eco_1_sdfhx1/SE 0.3719 ns (at most 0.25), spare_14_13_sdfhx1/SE 0.3458 ns (at most 0.25)
   OPEN  clocks       14 of 16 items passed, 326 s
           fail slew/func/TT: 290.88 ps (at most 60), spare_eco_1_sdfhx1/CLK; 1 of 3727 pins over
   OPEN  ir           0 of 2 items passed, 845 s
           fail drop/VDD: 1.0537 % (at most 1), 7.38 mV at u_lane3 (421.476, 57.153)
           fail drop/VSS: 1.1414 % (at most 1), 7.99 mV at u_lane3 (421.476, 57.537)
   SIGNOFF OPEN ifd_top (not signed off): 26 passed; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Respin top::

   OPEN  levels       0 of 2 items passed, 0 s
           fail ifd_lane: build/signoff/ifd_lane_rounding/report.json says OPEN
           fail ifd_decision: build/signoff/ifd_decision_sticky/report.json says OPEN
   SIGNOFF OPEN ifd_top_respin (not signed off): 26 passed; open: ir, clocks, electrical, levels; not applicable: antenna, rebuilt, faults, record

Its other open items are the base top's, and its ``frozen`` check against the
base top's DEF passes.

.. list-table:: Against the release build
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release build
     - Clean build
   * - decision clock slew (TT)
     - 62.4 ps at 2 pins, FAIL
     - 48.5 ps, passes
   * - decision setup, hold
     - +14.0 ps, +1.6 ps
     - +5.2 ps, +4.2 ps
   * - lane setup, hold
     - +39.8 ps, +18.0 ps
     - +16.3 ps, +18.3 ps
   * - top setup, hold
     - -2.4 ps (scan hop), met
     - +20.1 ps, +19.5 ps
   * - top minimum pulse width
     - -40.6 ps at a spare flop
     - passes
   * - top clock slew (TT)
     - 438.8 ps at 9 pins
     - 290.9 ps at 1 pin (``spare_eco_1``)
   * - top slew (SS)
     - 448.8 ps at 4 pins
     - 371.9 ps at 3 pins
   * - top static drop (the command's model)
     - 1.054% and 1.142%
     - 1.054% and 1.141%
   * - top ``levels``
     - FAIL (the decision)
     - passes

The top's DRC took 3679 s of its run's 79 minutes, beside the respin top's run.

Release build
=============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Command
   * - each level and respin, release build
     - ``make signoff-LEVEL``, that is ``signoff run signoff/LEVEL.toml -j 3 --record --out build/signoff/LEVEL``
       (``-j 6`` for the two tops)

Each run judged the release build of its level (*Back end*, section *Release
build*). The partitions and their respins ran between baa0f1c and 9070e98,
and the two tops at 2893d23, none of these commits changing what a run reads
but the pending list. The partitions' pending
rows were written after their runs, so the decision and the sticky-bit respin
read FAIL where the list now makes them OPEN. The lines below are the
command's own, with passed and not-applicable checks left out.

Lane::

   SIGNOFF PASS ifd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Decision::

   FAIL  clocks       8 of 10 items passed, 579 s
           fail slew/func/TT: 62.39 ps (at most 60), u_table/a_in_band$_DFFE_PP_/CLK; 2 of 2872 pins over
   SIGNOFF FAIL ifd_decision (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lane rounding respin::

   OPEN  frozen       7 of 8 items passed
           fail layer/M1: 2 changes: est_guard_q (VIA12 new at 96.147 88.713), round_carry_q (VIA12 gone from 96.165 88.749)
   SIGNOFF OPEN ifd_lane_rounding (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Decision sticky-bit respin::

   OPEN  frozen       7 of 8 items passed, 83 s
           fail layer/M1: 3 changes: limit_sticky (VIA12 new at 125.721 24.615), net7555 (VIA12 new at 113.841 23.535), spare_status_0_tie_lo (VIA12 new at 126.495 23.571)
   FAIL  clocks       8 of 10 items passed, 533 s
   SIGNOFF FAIL ifd_decision_sticky (not signed off): 27 passed; failed: clocks; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Top and respin top, whose whole runs had not ended when this was written
(DRC still running); every check that had ended passed but these, each on a
pending row::

   OPEN  slack        40 of 42 items passed, 144 s
           fail setup/func/SS: -0.002436 ns (at least 0), u_lane1/scan_out[0] to u_lane2/scan_in[0]; 1 of 8323 endpoints miss, by 0.002436 ns in all
           fail pulse_width/func/SS: -0.040555 ns (at least 0), spare_14_13_sdfhx1/CLK; 1 of 3720 endpoints miss, by 0.04056 ns in all
   OPEN  electrical   13 of 19 items passed, 143 s
           fail slew/func/SS: 4 pins over; worst spare_14_13_sdfhx1/CLK 0.4488 ns (at most 0.25), spare_14_13_sdfhx1/SE 0.3449 ns (at most 0.25)
   OPEN  clocks       14 of 16 items passed, 209 s
           fail slew/func/TT: 438.8 ps (at most 60), spare_14_13_sdfhx1/CLK; 9 of 3720 pins over
   OPEN  ir           0 of 2 items passed, 774 s
           fail drop/VDD: 1.054 % (at most 1), 7.38 mV at u_lane3 (421.476, 57.153)
           fail drop/VSS: 1.1417 % (at most 1), 7.99 mV at u_lane3 (421.476, 57.537)

The respin top's ``frozen`` check, against the base top's DEF, passes (8 of
8 items). The run before it, on the same copied database, stopped with
``error run: frozen.start is the final layout itself`` while ``frozen.start``
named the base top's database.

Closure build
=============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Command
   * - lane sign-off, closure build
     - ``signoff run signoff/ifd_lane.toml -j 3 --record --out build/signoff/ifd_lane``
   * - decision sign-off, closure build
     - ``signoff run signoff/ifd_decision.toml -j 3 --record --out build/signoff/ifd_decision``
   * - top sign-off, closure build
     - ``signoff run signoff/ifd_top.toml -j 8 --record --out build/signoff/ifd_top``
   * - rounding respin sign-off, closure build
     - ``signoff run signoff/ifd_lane_rounding.toml -j 3 --record --out build/signoff/ifd_lane_rounding``
   * - sticky-bit respin sign-off, closure build
     - ``signoff run signoff/ifd_decision_sticky.toml -j 3 --record --out build/signoff/ifd_decision_sticky``

Each run judged the closure build of its level (*Back end*, section *Closure
build*). The lines below are the command's own, with passed and
not-applicable checks left out.

Lane::

   SIGNOFF PASS ifd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Decision::

   OPEN  clocks       8 of 10 items passed, 541 s
           fail slew/func/TT: 112.32 ps (at most 60), spare_3_1_sdfhx1/CLK; 11 of 2872 pins over
   SIGNOFF OPEN ifd_decision (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, whose failures on equivalence, ``rtl`` and macros are rows that no longer
fail, and whose crossings failure was answered by a static crossing entry after
the run (a run of those four checks alone then passes, PARTIAL)::

   FAIL  crossings    6 of 7 items passed, 62 s
           fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to u_lane0.scan_in[7] (clk).
   OPEN  electrical   7 of 19 items passed, 50 s
           fail slew/func/SS: 4 pins over; worst spare_14_13_sdfhx1/SE 0.4102 ns (at most 0.25), wire4871/A 0.383 ns (at most 0.25)
           fail fanout/func/SS: 2 pins over; worst clkbuf_leaf_0_clk_regs/Y 38 (at most 32), clkbuf_leaf_22_clk_regs/Y 33 (at most 32)
   OPEN  slack        40 of 42 items passed, 51 s
           fail hold/func/FF: -0.006319 ns (at least 0), pilot_data[118] to u_pilot/input_data[118]$_DFF_P_/D; 19 of 8075 endpoints miss
   OPEN  clocks       11 of 16 items passed, 137 s
           fail port_skew/func/SS/clk: 0.087817 ns (at most 0.05), u_pilot/input_data[56]$_DFF_P_/CLK at 0.85, mean 0.7622; 150 of 216 port registers over
           fail slew/func/TT: 70.432 ps (at most 60), u_pilot/input_data[56]$_DFF_P_/CLK; 28 of 3723 pins over
   OPEN  ir           0 of 2 items passed, 635 s
           fail drop/VDD: 1.054 % (at most 1), 7.38 mV at u_lane3 (421.476, 57.153)
           fail drop/VSS: 1.1417 % (at most 1), 7.99 mV at u_lane3 (421.476, 57.537)
   OPEN  levels       1 of 2 items passed, 0 s
           fail ifd_decision: build/signoff/ifd_decision/report.json says OPEN
   SIGNOFF FAIL ifd_top (not signed off): 20 passed; failed: equiv, rtl, crossings, macros; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's DRC, LVS, bench, coverage, mutants, gate-level simulation, power and
routing checks pass; its whole block draws 252.2 mW on the workload.

Rounding respin, run again with ``--record`` after the rows that no longer
failed were taken out of the pending list::

   OPEN  frozen       7 of 8 items passed, 103 s
           fail layer/M1: 2 changes: est_guard_q (VIA12 new at 96.705 88.605), round_carry_q (VIA12 gone from 96.705 88.785)
   SIGNOFF OPEN ifd_lane_rounding (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Sticky-bit respin::

   OPEN  frozen       7 of 8 items passed, 84 s
   OPEN  clocks       8 of 10 items passed, 336 s
   SIGNOFF OPEN ifd_decision_sticky (not signed off): 27 passed; open: frozen, clocks; not applicable: antenna, rebuilt, levels, faults, record

The rounding respin's bench, coverage, mutants, gate-level simulation, power and static
drop pass on its own cases (``tests/cases/lane_rounding``); its ``rtl`` and
``equiv`` checks prove it equal to the patched RTL and its own synthesis.

First full build
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Command
   * - lane sign-off
     - ``signoff run signoff/ifd_lane.toml -j 4 --out build/signoff/ifd_lane``
       (figures recorded by an earlier run with ``--record``)
   * - decision sign-off
     - ``signoff run signoff/ifd_decision.toml -j 3 --out build/signoff/ifd_decision``
       (figures recorded by an earlier run with ``--record``)
   * - top sign-off
     - ``signoff run signoff/ifd_top.toml -j 5 --record --out build/signoff/ifd_top``
   * - rounding respin sign-off
     - ``signoff run signoff/ifd_lane_rounding.toml -j 2 --out build/signoff/ifd_lane_rounding``

Each run judged the database of its row in *Back end*. The lines below are the
command's own, with passed and not-applicable checks left out. The runs that
end in FAIL read a pending list that still held rows for items that had since
passed ("nothing fails under the pending row"), and the list was corrected
after them. Every other miss stands in ``signoff/pending``.

Lane::

   OPEN  equiv        5 of 6 items passed, 128 s
   SIGNOFF OPEN ifd_lane (not signed off): 28 passed; open: equiv

Decision::

   OPEN  equiv        5 of 6 items passed, 140 s
   OPEN  electrical   17 of 19 items passed, 285 s
   OPEN  slack        33 of 36 items passed, 285 s
   SIGNOFF OPEN ifd_decision (not signed off): 26 passed; open: equiv, slack, electrical

Top, with its failures other than stale pending rows::

   OPEN  electrical   13 of 19 items passed, 79 s
   OPEN  slack        40 of 42 items passed, 80 s
         fail setup/func/SS: -0.002669 ns (at least 0), report_ready to u_report.buffer_count[1]$_SDFF_PP0_/D
         fail output_setup/func/SS: -0.095463 ns (at least 0), u_decision/scan_out[3] to scan_out[3]
   OPEN  clocks       11 of 16 items passed, 336 s
         fail port_skew/func/SS/clk: 0.10582 ns (at most 0.05); 154 of 223 port registers over
         fail slew/func/TT: 238.95 ps (at most 60), spare_14_13_sdfhx1/CLK; 100 of 3719 pins over
   OPEN  equiv        4 of 6 items passed, 371 s
   FAIL  macros       14 of 15 items passed, 593 s
         fail lef/ifd_decision: 12 differences from the LEF that the layout was made with
   OPEN  ir           0 of 2 items passed, 738 s
         fail drop/VDD: 1.0456 % (at most 1), 7.32 mV at u_lane3 (421.476, 57.153)
   FAIL  rtl          4 of 6 items passed, 740 s
         fail macros: 8 of 1047 macro inputs differ from the RTL: u_lane0/scan_in[0], ...
   PASS  drc          (its only failure was the stale pending row), 3603 s
   OPEN  levels       0 of 2 items passed, 0 s

The top's gatesim, bench, coverage, mutants, crossings, routing, lvs, power
and the round-cycle goal passed in the same run. The top's whole power with the
partitions' own runs was 215.6 mW.

Rounding respin::

   ERROR bench        the design's bench needs "top" and "files"
   FAIL  frozen       7 of 8 items passed, 122 s
         fail layer/M1: 4 changes: est_guard_i (VIA12 new), est_guard_q (VIA12 new), round_carry_i (VIA12 gone), round_carry_q (VIA12 gone)
   OPEN  equiv        5 of 6 items passed, 144 s
   PASS  rtl          7 of 7 items passed, 760 s
   PASS  drc          3 of 3 items passed, 1139 s
   SIGNOFF FAIL ifd_lane_rounding (not signed off)

The respin's placement, routing, timing, electrical, LVS and DRC checks passed.
Its bench-based checks (design, bench, coverage, mutants, gatesim, power, IR)
could not run, since it has no bench of its own yet.

Top with the stitch fix
=======================

The third top (*Back end*, built at b28b262) had a run of every check but DRC,
the bench-based checks, levels and record, in
``build/signoff/ifd_top_fix``. Against the top of record, ``rtl`` now passes
with the partitions' scan inputs as in the RTL, ``macros`` passes with the
rebuilt decision's LEF, and the static drop passes (2 of 2 items). It still
misses setup by 6.2 ps from ``scan_in[2]`` into ``u_lane0`` (3 endpoints),
port skew by 35.7 ps (58 of 223 port registers), clock slew at spare flops
(224 ps) and signal slew on 289 pins, worst at ``u_lane0/scan_in[2]``
(503 ps)::

   SIGNOFF FAIL ifd_top (not signed off): 16 passed; failed: rtl, macros; open: equiv, slack, clocks, electrical; not run: bench, coverage, mutants, gatesim, frozen, antenna, drc, rebuilt, levels, goals, faults, record

Its two failures are the pending rows of the top of record, under which
nothing fails any more.
