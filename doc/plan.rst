========================
Brampton-IFD design plan
========================

Design
======

Brampton-IFD finds neighbor-cell interferers in the pilot resource elements
(REs) of the modem's four receive antennas and measures their power in each
resource block (RB). For each pilot symbol it correlates the received pilots
against up to 16 hypotheses (8 neighbor cells with 2 transmit ports each),
selects the strongest hypothesis that is still untested and tests it with a
generalized likelihood-ratio test (GLRT). A hypothesis found present is
cancelled from the residual of all four antennas, and the round retests, up to
8 iterations per symbol. A round ends with a report frame to the DSP memory.
The chip's configuration ring sets thresholds and hypotheses and reads the
status.

The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as three levels,
with about 220,000 placed standard cells and 24 SRAMs in all. The requirements
estimated 114,000 cells, and the counts below replace that estimate.
Synthesis counts come from the first synthesis of each level at 1e40a63 and
placed counts from the placement runs at 1316c61 (see *Runs*). Placed counts
leave out spare and tap cells.

.. list-table::
   :header-rows: 1
   :widths: 15 13 38 11 11 12

   * - Level
     - Instances
     - Contents
     - Cells after synthesis
     - Placed cells
     - SRAMs
   * - ``ifd_lane``
     - ``u_lane0`` to ``u_lane3``
     - residual store, despreading correlators, per-RB channel estimate and
       cancel, residual power, lane control
     - 45,405
     - 44,982
     - 4 x ``fakeram_256x64``
   * - ``ifd_decision``
     - ``u_decision``
     - cross-antenna combine, strongest-first selection, wideband and per-RB
       GLRT, per-RB power average, round control
     - 24,650
     - 26,403
     - 4 x ``fakeram_256x128``
   * - ``ifd_top``
     - top module
     - pilot input and distribution, 16 Gold generators, sequence store,
       report writer, ring node, clock-domain crossings, reset synchronizers
     - 13,119 of its own
     - 13,951 of its own
     - 4 x ``fakeram_256x64``

The lane is hardened once and placed four times, and lane ``a`` serves
antenna ``a``. Its sizing parameter ``CORRELATORS`` (N below) sets how many
hypotheses one pass correlates. It is 4, the lane module's default, chosen by
the rule under `Round schedule`_ from the lane's first synthesis at 4, 6 and
8. No instance overrides a parameter. Hypothesis group ``g`` holds
hypotheses ``g*N + c`` for ``c = 0 .. N-1``, and indices of 16 and above are
idle.

The ports, registers and frame formats that you see from outside are specified
in *Brampton-IFD interface specification*. This plan covers what happens
inside.

Signal processing
=================

Every value is a two's-complement integer, and the reference model and the RTL
agree bit for bit. ``>>`` on a signed value is an arithmetic shift, that is a
floor division by a power of two. ``sat(x, n)`` clamps ``x`` to the signed
n-bit range and ``usat(x, n)`` clamps it to ``0 .. 2^n - 1``. ``nRB`` is the
symbol's RB count (1 to 273), each RB carries 3 pilots, and pilot RE ``m``
runs from 0 to ``3*nRB - 1``.

Reference sequences
-------------------

Hypothesis ``h`` has a configured 10-bit cell ID ``cell(h)`` and a 1-bit port
``port(h)``. Its reference is the length-31 Gold sequence of 3GPP TS 38.211,
section 5.2.1, with ``Nc = 1600``::

   c(n)       = (x1(n + 1600) + x2(n + 1600)) mod 2
   x1(n + 31) = (x1(n + 3) + x1(n)) mod 2
   x2(n + 31) = (x2(n + 3) + x2(n + 2) + x2(n + 1) + x2(n)) mod 2
   x1(0) = 1, x1(1) .. x1(30) = 0
   x2(i) = bit i of c_init, i = 0 .. 30
   c_init(h)  = (2^17 * (sym + 1) * (2*cell(h) + 1) + 2*cell(h) + port(h)) mod 2^31

``sym`` is the symbol's ``pilot_symbol`` value (9 bits). Cell and port come
from the symbol's configuration snapshot. At pilot ``m`` the reference is
``s = sI + j*sQ`` with ``sI = 1 - 2*c(2m)`` and ``sQ = 1 - 2*c(2m+1)``, so
``|s|^2 = 2``.

The 16 generators run while the pilots arrive and write the symbol's words
into the sequence store. Each generator advances at least four steps per
cycle (two REs, I and Q). At four steps the 1,600-step warm-up takes 400 cycles
and the 410 words of a full symbol take 410 more, which is less than the 819
cycles that a full symbol's pilots need at one beat per cycle.

Correlate pass
--------------

Pilot RE ``m`` of antenna ``a`` is ``y = yI + j*yQ`` with 16-bit I and Q.
The lane despreads it with the reference of each hypothesis in the pass::

   dI = yI*sI + yQ*sQ
   dQ = yQ*sI - yI*sQ                       18-bit signed

Because ``sI`` and ``sQ`` are +1 or -1, the correlators use adders and
subtracters only. The despread values of an RB's three pilots are summed and
the sum is squared::

   D_k = d(3k) + d(3k+1) + d(3k+2)          19-bit signed per component
   e_k = D_kI^2 + D_kQ^2                    39-bit unsigned

The wideband statistic of hypothesis ``h`` at antenna ``a`` is the sum of the
RB energies. This is the GLRT statistic for a channel that changes from RB to
RB. The accumulator keeps the exact sum in 48 bits, and the shift and
saturation apply only at the output::

   W = usat(floor((sum over k < nRB of e_k) / 2^14), 32)

In the same pass the lane sums the power of its residual. The result fits 32
bits and is not saturated::

   Rlane = floor((sum over m < 3*nRB of (yI^2 + yQ^2)) / 2^10)

Selection and wideband test
---------------------------

The decision adds the four antennas::

   T_h = sum over a of W_a,h                34 bits
   R   = sum over a of Rlane_a              34 bits

The ``R`` of iteration ``i`` is the one reported by that iteration's first
correlate pass. The residual does not change between correlate passes, so all
passes of an iteration report the same value.

The winner is the hypothesis with the largest ``T_h`` among those enabled in
the mask and not yet found present in this round. A tie goes to the lowest
index. If no hypothesis qualifies, the round ends without a test. The winner
is present when::

   T_win * 2^8  >  thr_wb * R               50-bit unsigned compare

``thr_wb`` is therefore the ratio ``T/R`` in units of 1/256 (16 bits).

Channel estimate and cancel
---------------------------

A present hypothesis is cancelled in a cancel pass. Each lane estimates the
channel of each RB ``k`` over a window of RBs::

   nRB >= 3:  window(0)     = {0, 1, 2}
              window(nRB-1) = {nRB-3, nRB-2, nRB-1}
              window(k)     = {k-1, k, k+1} otherwise
   nRB < 3:   window(k)     = {0 .. nRB-1}

   G_k = sum over j in window(k) of D_j     21-bit signed per component

The window is clamped at the band edges, so that every estimate uses 9 pilots
when the band has 3 RBs or more. A window of the RB's own 3 pilots would
project out a third of all other signals in the RB at each cancel.

The estimate is scaled by ``1/(2*np)``, where ``np = 3 * |window(k)|`` is 3, 6
or 9, through a constant ``K = round(2^16 / (2*np))``:

.. list-table::
   :header-rows: 1
   :widths: 20 20

   * - np
     - K
   * - 3
     - 10923
   * - 6
     - 5461
   * - 9
     - 3641

::

   P   = G_k * K                            35-bit signed per component
   h_k = (P >> 16) + cin                    18-bit signed per component

``cin`` is 0 in the base revision (truncation) and the guard bit ``P[15]`` in
the respin (round half up). Each of the two scaling adders (I and Q) is an
explicit adder ``P[hi:16] + cin``. Its carry-in comes from a
``TIELOx1_ASAP7_75t_R`` instantiated in the lane (``u_round_tie_i``,
``u_round_tie_q``), and the guard bits are the named nets ``est_guard_i`` and
``est_guard_q``, kept through synthesis. `Respin`_ explains why.

Each RE of RB ``k`` is cancelled in place and written back::

   yI' = sat(yI - (hI*sI - hQ*sQ), 16)
   yQ' = sat(yQ - (hI*sQ + hQ*sI), 16)

The lane reports the power of each RB's estimate and, after the last RB, the
new residual power from the cancelled REs::

   q_k = usat(floor((hI^2 + hQ^2) / 2^8), 24)

Per-RB test and power average
-----------------------------

The decision adds the four antennas' estimate powers and tests each RB
against the iteration's ``R`` from before this cancel::

   Pk  = sum over a of q_a,k                26 bits
   b_k = (Pk * 2^24  >  thr_rb * R)

The bits ``b_k`` of iteration ``i`` are kept in the table's spare words (see
`Memory maps`_) until the report frame carries them.

The per-RB power average of the cancelled hypothesis ``h`` is updated as the
pass streams, with ``alpha = avg_shift`` (0 to 7)::

   x  = usat(Pk >> 2, 24)
   A' = A + ((x - A) >> alpha)              25-bit signed difference

If ``h`` is fresh, ``A`` is taken as 0. Hypothesis ``h`` is fresh in a symbol
when its cell or port in that symbol's snapshot differs from the previous
snapshot. All hypotheses are fresh in the first snapshot after a core reset.
This keeps a reassigned hypothesis from inheriting the old cell's average.

After the report frame of a round has left, one sweep visits each RB ``k``
from 0 to 272 and each hypothesis ``h``:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Entry
     - New value
   * - ``h`` fresh and not cancelled in this round, or ``h`` fresh and
       ``k >= nRB``
     - ``A' = 0``
   * - ``h`` not fresh, not cancelled in this round, ``k < nRB``
     - ``A' = A + ((0 - A) >> alpha)``
   * - any other entry
     - unchanged

The table therefore averages each interferer's per-RB power with zero for the
symbols in which it was absent. The sweep reads and writes the 819 record
words over the four table SRAMs and takes about 420 cycles.

After each core reset the decision writes zero to all 1,024 words of its four
table SRAMs before it starts any round or read-out. The clear takes 256
cycles, one word per SRAM per cycle.

Timing offset
-------------

A neighbor cell whose timing differs from the serving cell's by ``tau`` reaches
the block with a channel that turns by ``2*pi*df*tau`` from one subcarrier to
the next, where ``df`` is the subcarrier spacing. The pilots lie 4 subcarriers
apart and an RB spans 12, so the channel turns by ``24*pi*df*tau`` per RB. The
estimate window averages its 9 pilots as if the channel were flat. As the turn
grows, the average shrinks, so ``q_k`` reads low and the cancel leaves part of
the interferer in the residual, although the hypothesis is marked as tested.
This revision does not correct for the turn, because a correct cancel needs
the phase slope removed and restored at pilot granularity in both the
correlate and the cancel pass, which is a change of the lane's datapath.

The block cancels and measures an interferer correctly while its timing offset,
of either sign, is within 0.41 us at 30 kHz spacing and within 0.82 us at 15
kHz, which is a turn of at most 53 degrees per RB. Correctly means that the cancel removes at
least 75% of the interferer's energy (a depth of 6 dB) and that the per-RB
power ``q_k`` of the interior RBs lies within 3 dB of the true power. The
requirements give no figure for either, so these are the figures that the
model holds the timing-offset interferer to
(``test_timing_offset_interferer_is_cancelled_and_measured``). The power error
reaches 3 dB first, while the cancel still removes 87%. At 1 us and 30 kHz the
cancel adds energy and ``q_k`` is 22 dB low.

.. list-table:: Cancel of one interferer against its timing offset
   :header-rows: 2
   :widths: 13 15 14 15 15 14 14

   * -
     - 15 kHz
     -
     -
     - 30 kHz
     -
     -
   * - Offset (us)
     - Turn per RB (degrees)
     - Depth (dB)
     - Power error (dB)
     - Turn per RB (degrees)
     - Depth (dB)
     - Power error (dB)
   * - 0.05
     - 3.2
     - 35.8
     - 0.0
     - 6.5
     - 29.8
     - 0.0
   * - 0.10
     - 6.5
     - 29.8
     - 0.0
     - 13.0
     - 23.5
     - -0.2
   * - 0.20
     - 13.0
     - 23.5
     - -0.2
     - 25.9
     - 16.8
     - -0.7
   * - 0.30
     - 19.4
     - 19.7
     - -0.4
     - 38.9
     - 12.4
     - -1.5
   * - 0.40
     - 25.9
     - 16.8
     - -0.7
     - 51.8
     - 9.1
     - -2.8
   * - 0.50
     - 32.4
     - 14.4
     - -1.1
     - 64.8
     - 6.4
     - -4.6
   * - 0.60
     - 38.9
     - 12.4
     - -1.5
     - 77.8
     - 4.3
     - -7.1
   * - 0.80
     - 51.8
     - 9.1
     - -2.8
     - 103.7
     - 1.2
     - -16.2
   * - 1.00
     - 64.8
     - 6.4
     - -4.6
     - 129.6
     - -0.5
     - -22.5

The depth is the drop of the lane's residual power ``Rlane`` over the cancel
pass, and the power error compares the median ``q_k`` of the interior RBs with
the interferer's true per-RB power. The figures come from the bit-exact lane of
the reference model, for one noise-free interferer over 273 RBs with a channel
of constant magnitude, and are printed by::

   python3 model/timing_offset.py

``test_timing_offset_range_of_the_specification`` checks that each limit meets
the criterion and that an offset 0.005 us beyond it misses. Noise, other
interferers and the channel's own delay spread are not in these figures. The
delay spread adds to the turn, so you must count the mean delay of the
channel as part of the offset.

Memory maps
===========

The lane's residual store holds two symbols, one per bank pair. Bank pair ``p``
uses SRAMs ``2p`` and ``2p+1``, with even words in the first and odd words in
the second, so that a cancel pass can read one SRAM while it writes the
other. A symbol has ``nW = ceil(3*nRB/2)`` words, at most 410, and word ``w``
holds REs ``2w`` and ``2w+1``. Each of the four lanes has this map.

.. list-table:: Lane residual store (per lane, 4 x ``fakeram_256x64``)
   :header-rows: 1
   :widths: 12 14 18 18 38

   * - SRAM
     - Bank pair
     - Words
     - Address
     - Data
   * - 0
     - 0
     - even ``w``
     - ``w >> 1`` (0 to 204)
     - ``[31:0]`` RE ``2w``, ``[63:32]`` RE ``2w+1``
   * - 1
     - 0
     - odd ``w``
     - ``w >> 1``
     - as SRAM 0
   * - 2
     - 1
     - even ``w``
     - ``w >> 1``
     - as SRAM 0
   * - 3
     - 1
     - odd ``w``
     - ``w >> 1``
     - as SRAM 0

An RE is packed with ``yI`` in bits ``[15:0]`` and ``yQ`` in ``[31:16]``. When
``3*nRB`` is odd, the upper half of the last word is 0. Addresses 205 to 255
are unused.

The sequence store in the top uses the same bank and address mapping, by the
bank pair of the symbol. One word carries 2 REs x 16 hypotheses x 2 sign bits.

.. list-table:: Sequence store (top, 4 x ``fakeram_256x64``)
   :header-rows: 1
   :widths: 12 14 18 56

   * - SRAM
     - Bank pair
     - Words
     - Bit ``4h + 2e + b`` of word ``w``
   * - 0, 1
     - 0
     - even, odd ``w``
     - ``c_h(2*(2w + e) + b)``, with ``e`` = 0 for RE ``2w`` and 1 for RE
       ``2w+1``, ``b`` = 0 for the I sign bit and 1 for the Q sign bit
   * - 2, 3
     - 1
     - even, odd ``w``
     - as above

Unused bits of an odd last word are 0.

The decision's table holds a 384-bit record for each RB ``k``, with entry
``h`` (24 bits, unsigned) at record bits ``[24h+23 : 24h]``. Record word ``j``
(0 to 2) is record bits ``[128j+127 : 128j]``. Global word ``g`` lies in SRAM
``g mod 4`` at address ``g div 4``, so the three words of an RB are in three
different SRAMs. Entries 5 and 10 straddle two record words.

.. list-table:: Decision table (4 x ``fakeram_256x128``)
   :header-rows: 1
   :widths: 28 72

   * - Global word ``g``
     - Content
   * - ``3k + j``, k = 0 to 272
     - record word ``j`` of RB ``k``
   * - 819 to 823
     - unused
   * - ``824 + 3i + j``, i = 0 to 7
     - presence bitmap of iteration ``i`` in the current round, bit ``k``
       at bit ``k - 128j`` of word ``j``
   * - 848 to 1023
     - unused

The block holds 16 lane SRAMs, 4 sequence SRAMs and 4 table SRAMs, 24 in all.

Round schedule
==============

A round starts as soon as its symbol is stored in all four lanes and in the
sequence store. Each iteration runs one correlate pass for each hypothesis
group that still holds an enabled, untested hypothesis, then tests the winner
and, if it is present, runs one cancel pass. The round ends when a test fails,
when no enabled untested hypothesis is left, or after ``iter_limit`` cancels.
The decision then sends the end command, which releases the bank pair, and
the report frame, and sweeps the table.

A correlate pass streams the symbol's ``nW`` words, two REs per cycle. A
cancel pass reads and writes each word once. Each of its two SRAMs then sees
205 reads and 205 writes, so the cancel pass also takes about ``nW`` cycles
plus its pipeline. The worst case is a full symbol (``nW`` = 410) with all 16
hypotheses enabled and 8 cancels spread over the groups, so that each
iteration needs all ``G = ceil(16/N)`` correlate passes. To first order the
round then takes ``8 x (G x 410 + 430)`` cycles.

The pass overheads below are planned. The top's workload run measures the
whole round, which is compared with the plan below.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Step
     - Planned cycles
   * - last pilot beat to the first correlate command
     - 16
   * - correlate pass, command to the next command
     - ``nW + 11 + N``
   * - last correlate pass of an iteration, command to the cancel command
       (includes the turnaround)
     - ``nW + 15 + N``
   * - cancel pass, command to the next command
     - ``nW + 22``
   * - end command to the handshake of the last report word (49 words)
     - 60

An iteration then takes ``G x (nW + 11 + N) + nW + 26`` cycles, and a round
``16 + 8 x iteration + 60``.

.. list-table::
   :header-rows: 1
   :widths: 10 10 24 24 32

   * - N
     - G
     - ``8 x (G x 410 + 430)``
     - Planned round
     - Against 23,000
   * - 3
     - 6
     - 23,120
     - 23,916
     - over, excluded
   * - 4
     - 4
     - 16,560
     - 17,164
     - meets
   * - 6
     - 3
     - 13,280
     - 13,812
     - meets
   * - 8
     - 2
     - 10,000
     - 10,428
     - meets

The round time is counted from the handshake of the symbol's last pilot beat
to the handshake of its last report word, with ``report_ready`` held high. The
specification's limit is 24,000 cycles. Symbols arrive at least 24,000 cycles
apart (see *Brampton-IFD interface specification*, section Pilot input), so a
round never waits for the previous one. The sweep of about 420 cycles also fits
in that spacing.

Values of 5 and 7 need as many passes as 4 and 6, so only 4, 6 and 8 are
useful. You choose ``CORRELATORS`` among the values whose planned worst-case
round is at most 23,000 cycles, then by the lane's cell count. The 1,000
cycles of margin cover the overheads that the table only plans. The lane was
synthesized at each useful value, in the three runs at 1e40a63 that *Lane
correlator count* describes:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - ``CORRELATORS``
     - Planned round (cycles)
     - Lane cells
     - Lane cell area (um^2)
     - Cells of four lanes
   * - 4
     - 17,164
     - 45,409
     - 6,094.7
     - 181,636
   * - 6
     - 13,812
     - 57,675
     - 7,765.6
     - 230,700
   * - 8
     - 10,428
     - 71,080
     - 9,458.9
     - 284,320

The lane cell counts include the four SRAM instances, and the cell area leaves
the SRAMs out. Every value meets the 23,000-cycle rule, so the cell count
decides, and ``CORRELATORS`` is 4. Each correlator takes about 6,200 cells, so
6 and 8 would add about 49,000 and 103,000 cells over the four lanes. The
decision was synthesized at 4 only.

The top's workload run prints the measured round as ``FIGURE round_cycles``,
which sign-off checks as ``bench_round_cycles``. At N = 4 it measures 17,512
cycles (sign-off bench run of the top at 70ea0a8), 348 cycles above the
planned round and 6,488 below the specification's limit. A table read-out takes
4,096 cycles, header and last word included, and one that starts just before
a symbol is stored delays that round by as much, which ends it near 21,600
cycles (21,602 in a probe run on the RTL of 77a7001, run record *Interface
probes*).

Decision turnaround
===================

The turnaround runs from the cycle in which the last correlator result of a
pass is in a lane's ``res_`` output register to the cycle in which the cancel
command is in the ``cmd_`` input register of all four lanes. The
specification's limit is 12 cycles. The hops from the lanes to the decision and
back are one cycle each, flop to flop, with repeaters and no registers in the
top. Both threshold products (``thr_wb * R`` and ``thr_rb * R``) are formed
from the iteration's ``R`` before its last correlate pass ends, so only a
compare remains after the last result.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Stage
   * - 0
     - last result in the lane's ``res_`` register, on the decision's
       ``res_`` inputs
   * - 1
     - decision input register
   * - 2
     - four-antenna sum
   * - 3, 4
     - argmax of the last pass's results against the running best
   * - 5
     - GLRT compare against the precomputed threshold product
   * - 6
     - cancel command in the decision's ``cmd_`` output register
   * - 7
     - cancel command in the ``cmd_`` input register of all four lanes

Seven cycles are planned, and the margin of 5 is kept for repairs in the lanes
and the decision. The decision's bench measures the count at the decision's
ports, adds the cycle of lane capture and prints it as ``FIGURE
turnaround_cycles``, which sign-off checks as ``bench_turnaround_cycles``. It
measures 7 cycles (sign-off bench run of the decision at 70ea0a8).

Floorplan
=========

Outlines
--------

You derive each outline from the cell area of the level's synthesized
netlist, its SRAM area and its utilization. The cell area counts every flop
at the size of its scan twin, because the floorplan swaps flops for scan
flops. Utilization counts the SRAMs together with the standard cells, as the
floorplan tool does::

   core area = (cell area + SRAM area) / utilization

The SRAMs are 16.72 x 42 um (``fakeram_256x64``, 702.2 um^2) and 16.72 x 84 um
(``fakeram_256x128``, 1,404.5 um^2). The core height is snapped to the 0.27 um
rows and the width to the 0.054 um sites, and each die adds a margin of 1.08
um (four rows) on every side. The cell areas below are those of the floorplan
stage of the lane and decision placement runs at 1316c61. They average 0.143
um^2 a cell in the lane and 0.127 um^2 in the decision, against the 0.113
um^2 first assumed.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 10 14 14

   * - Level
     - Area
     - Utilization
     - Shape
     - Core (um)
     - Die (um)
   * - ``ifd_lane``
     - 6,504.6 + 4 x 702.2 = 9,313.6 um^2
     - 54%, 17,247 um^2
     - 1.5:1
     - 160.92 x 107.19
     - 163.08 x 109.35
   * - ``ifd_decision``
     - 3,124.7 + 4 x 1,404.5 = 8,742.6 um^2
     - 52%, 16,813 um^2
     - square
     - 129.71 x 129.60
     - 131.87 x 131.76
   * - ``ifd_top``
     - set by the partitions (below)
     -
     - 2:1
     - 522.02 x 261.09
     - 524.18 x 263.25

In the lane and decision placement runs, with repair buffers and spares, the
rows left free of SRAMs and their halos hold standard cells at 48% in the lane
and 34% in the decision, which leaves room for the clock tree and hold repair. The flow
derives these outlines again whenever the netlist changes, and at RTL freeze
they become goals on ``die_area_um2``.

Top
---

The decision sits in the middle so that both of its pin edges face lanes. Two
lanes stand west of it and two east, one above and one below a horizontal
spine of top logic. The width is the sum of the partitions' dies, the two
channels (12 um each, the specification's maximum) and two edge strips of 20
um for the port logic. The height follows from the 2:1 shape. The decision is
raised until the middle of its ``res_`` pins (26.9 um above its base) is level
with the middle of the core, so that its result pins face the spine. The
south strip under it must hold the sequence SRAMs with their halos and 10 um
for the Gold generators, and the north strip takes the rest::

   width        = 20 + 163.08 + 12 + 131.87 + 12 + 163.08 + 20 = 522.02 um
   height       = 522.02 / 2 = 261.09 um (967 rows)
   spine        = 261.09 - 2 x 109.35 = 42.39 um
   south strip  = 261.09 / 2 - 26.9 = 103.6 um, at least 42 + 2 x 2 + 10 = 56 um
   north strip  = 261.09 - 103.6 - 131.76 = 25.7 um

These are core sizes, and the top's die adds the 1.08 um margin, which gives
524.18 x 263.25 um. Every position is snapped down to the site grid, so the
channels come out at 11.98 um (west) and 11.94 um (east) and the decision's
base at 103.37 um, which leaves a north strip of 25.96 um. The table gives the
positions of the run top placement at 1316c61.

.. list-table:: Placement in the top (core coordinates in um)
   :header-rows: 1
   :widths: 34 12 27 27

   * - Instance
     - Orientation
     - Lower left
     - Upper right
   * - ``u_lane0``
     - R0
     - (19.99, 151.74)
     - (183.07, 261.09)
   * - ``u_lane1``
     - MY
     - (338.86, 151.74)
     - (501.94, 261.09)
   * - ``u_lane2``
     - MX
     - (19.99, 0)
     - (183.07, 109.35)
   * - ``u_lane3``
     - R180
     - (338.86, 0)
     - (501.94, 109.35)
   * - ``u_decision``
     - R0
     - (195.05, 103.37)
     - (326.92, 235.13)
   * - ``u_sequence/g_sram[0].u_sram/u_ram``
     - MY
     - (195.05, 0.02)
     - (211.77, 42.02)
   * - ``u_sequence/g_sram[1].u_sram/u_ram``
     - MY
     - (219.73, 0.02)
     - (236.45, 42.02)
   * - ``u_sequence/g_sram[2].u_sram/u_ram``
     - R0
     - (285.44, 0.02)
     - (302.16, 42.02)
   * - ``u_sequence/g_sram[3].u_sram/u_ram``
     - R0
     - (310.18, 0.02)
     - (326.90, 42.02)

The orientations turn the pin edge of each lane toward the spine and the
pin end nearest the decision toward the decision. The top's own logic sits in
the spine and the strips.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - west strip and west spine
     - pilot input registers and skid buffer, pilot distribution and sequence
       branch to L0 and L2
   * - south strip, under the decision
     - the 4 sequence SRAMs in two pairs at its ends, pins facing the 16 Gold
       generators between the pairs, and the pilot path to L1 and L3 (two
       register stages)
   * - east spine and east strip
     - sequence branch to L1 and L3, report buffer and output registers, the
       ring node's byte path
   * - north strip, above the decision
     - ring registers, configuration and status crossings, reset
       synchronizers

The sequence bus carries a register at the SRAMs and one at each branch and
reaches each lane's ``seq_`` pins within about 270 um of the middle of the
sequence store. The parts of the edge strips beside the
lanes hold no cells. The top's own cells and the sequence SRAMs take about
5,017 um^2 (2,208 placed + 2,809), about 11% of the area outside the
partitions, so the outline is set by the partitions.

SRAM corner pairs
-----------------

The lane and the decision stand their SRAMs upright along the north edge in two
pairs, one in each corner. The west pair is MY and the east pair R0, so that the
pin edge (M4) of every SRAM faces the middle. A pin channel separates the two
SRAMs of a pair, 8 um in the lane and 10 um in the decision, and each SRAM has
a 2 um halo. In the lane, bank pair 0 is the west pair and bank pair 1 the east
pair, with 78 um of logic between them and 65 um below them. In the decision
the 43 um middle column and the 45 um below the SRAMs hold the combine, select
and control logic.

Pins
----

All lane pins are on the long south edge at R0, on M5. At one pin on every
fourth M5 track (0.192 um) the 168 pins take about 32 um of the 163 um edge.

.. list-table:: Lane pins, south edge, west to east
   :header-rows: 1
   :widths: 24 56 20

   * - Position
     - Ports
     - Pins
   * - west end
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 19
   * - middle
     - ``pil_`` group, ``clk``, ``seq_`` group
     - 104
   * - east end (nearest the decision)
     - ``cmd_`` group, ``res_`` group
     - 45

The decision's SRAMs block the side edges above their lower ends, so its pins
lie on the lower 42 um of the west and east edges, on M4 and M6.

.. list-table:: Decision pins, bottom to top
   :header-rows: 1
   :widths: 12 70 18

   * - Edge
     - Ports
     - Pins
   * - west
     - ``res_`` of lane 2, then ``cmd_w_``, ``clk``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``, then ``res_`` of lane 0
     - 100
   * - east
     - ``res_`` of lane 3, ``rpt_``, ``stat_word``, ``cfg_``, ``sym_`` and
       ``cmd_e_``, ``res_`` of lane 1
     - 272

The top's pins are on M4 on the side edges and on M5 on the north edge.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 12 70 18

   * - Edge
     - Ports
     - Pins
   * - west
     - ``clk`` and ``rst_n`` at the middle, ``pilot_data`` below them,
       ``pilot_valid``, ``pilot_first``, ``pilot_last``, ``pilot_symbol`` and
       ``pilot_ready`` above
     - 143
   * - east
     - ``report_`` from 10% to 70% of the height, ``ring_clk``,
       ``ring_rst_n``, ``ring_in_`` and ``ring_out_`` above them
     - 88
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, above the
       decision
     - 20

Layers
------

The partitions route on M1 to M6 and the top on M1 to M7. Over a partition the
top has only M7, so the top's signals between partitions run in the channels,
the spine and the strips.

Clocks
======

``clk`` is the core clock (1.000 ns) and ``ring_clk`` the ring clock (10 ns),
asynchronous to ``clk``. Clock uncertainty is 30 ps for setup and 8 ps for
hold. In the ``shift`` mode every clock runs at 10 ns.

``clk`` enters at the middle of the west edge. The top's tree balances its own
registers and the clock pins of the five partitions against the insertion
delay inside each partition. ``ring_clk`` enters at the east edge and clocks
the ring node and the ring side of the crossings only.

Each SRAM clock pin (25 fF) is a tree sink with its own buffer and is clocked
15 to 50 ps ahead of the registers around it. The early clock eases the SRAM's
50 ps hold requirement at the fast corner, and the separate buffer keeps the
leaf's clock slew within 60 ps. The timing ECO aims each tap at 20 to 30 ps,
and the wider window allows for the reroute after it. The upper end keeps
10 ps of setup margin into the decision's SRAMs, whose input paths are the
longest (sign-off timing of the second clean build at SS and FF, runs record
*SRAM clock lead window*). The window was 20 to 30 ps before layout.

Each partition has one root clock gate (``ifd_clock_gate``, upsized in
layout) beside its clock pin, which stops the partition's datapath and SRAMs when it
has no work. The gate serves the idle target, which is 15% of full-load
standard-cell power with the clocks running and no symbol. Its enable is
computed a cycle ahead and registered beside the gate, because the root gate's
clock arrives early and its subtree is heavy with SRAM pins. The enable
register resets to 1 and stays 1 while the partition's registered reset is
asserted, so that the synchronous reset reaches every register below the gate.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Partition
     - Enable is 1 for
     - Ungated branch
   * - ``ifd_lane``
     - a pilot symbol being written, a pass
     - ``cmd_`` and ``pil_`` receivers, ``pil_busy``, the enable register
   * - ``ifd_decision``
     - a waiting symbol, a round, a report word not yet sent, the decay sweep,
       the clear after reset, ``sym_readout``
     - receivers of ``sym_``, ``cfg_``, ``rpt_credit``, the ``res_`` input
       registers, the ``stat_word`` register, the enable register

The top has no root gate. Register banks at all levels take clock gates from
synthesis (``ICGx1``), whose test enable is ``test_mode``.

A partition's tree is laid out by the clock tree stage, not balanced after
the fact. The root gate (an LVT ``ICGx5``) stays beside the clock pin. A second
gate of the same type and size, its enable tied on and its test enable on
``test_mode``, heads the free branch: the registers that no gate stops. Below
each of the two a trunk of two LVT buffer stages reaches the gates: a
``BUFx24`` part of the way from the pin to the gates' centre, then a
``BUFx16f`` for each group of at most ten gates near each other, since a gate's
clock pin is a load of 2 fF. Each clock gate from synthesis sits at the end of
the trunk beside its bank. Where a bank spans regions of the partition's grid
(4 by 3 in the lane, 4 by 4 in the decision), the gate is cloned, one clone a
region, each with the gate's enable and test enable, and a part is halved
until it holds at most 80 registers. Registers below a root gate with no gate
of their own take tied gates at the same level, cut the same way. Every gate
at that level is an LVT ``ICGx3``.

The tree builder then builds only the leaf nets below the gates, in clusters of
up to 40 registers and 50 um, and the stage takes out the root buffer that it
puts below each gate, so the gate drives the level below. No delay buffer
balances one branch against another. The free branch passes the same two gates
and the same trunk stages as the gated one, but drives far fewer gates, so it
would arrive early. Its trunk buffers are sized to meet the gated branch's
mean at SS (``BUFx2`` to ``BUFx24``, the nearest kept), and the timing ECO
measures that offset again on the extracted wires and may size them once more.

Each SRAM clock pin gets a tied gate of its own beside it at the same level,
whose net is offered as a tap with the trunk nets. The stage hangs the pin on
the tap that brings it nearest to 25 ps ahead of the mean clock arrival of the
registers that launch into it or capture from it, through a ``BUFx12f`` of its
own on the pin's side of the macro. The timing ECO never moves a tap. It sets
each SRAM's lead on the SRAM's own net, by the size and threshold voltage of
its own buffer and, where the SRAM still leads by too much, buffers between
that buffer and the pin. Clock nets are routed on M5 and M6, the layers that the
tree's wire estimate assumes.

The top takes its partitions' clock pins off the net too. Each partition pin is
fed by a line of ``BUFx12`` stages every 100 um from a ``BUFx16f`` beside the
clock port, and the top's own tree is delayed at its root until its registers'
mean arrival meets the mean arrival of each partition's registers. Each
partition reports that mean beside its slow timing view. The top's registers on
port paths that sit more than 20 ps from the mean are then hung, in groups of
one clock gate and one 40 um square, on leaf buffers of their own, tapped from
the tree net below the same gate that brings them nearest the mean.

Clock latency budget
--------------------

Every path between two levels pays 5% of its uncommon clock latency on each
side, so each level's latency is budgeted at the slow corner as below. The
budget was not met in the first full build, whose figures stand beside it (run
records *Clock tree* and *Back end*).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Latency (slow corner)
     - Budget
     - First full build
   * - partition registers behind the partition's clock pin
     - 300 ps
     - lane 464 ps, decision 539 ps
   * - partition clock pin at the top, nearest and farthest lane
     - 180 and 400 ps
     - 178 and 428 ps
   * - top's own registers, which meet the latest partition
     - 700 ps
     - 877 ps

The partition figure sets the rest. A partition tree needs a root gate, a
level of clock gates from synthesis under it and four or five buffer levels
for about 4,400 registers, about 300 ps at 45 ps a stage. The tree builder
balances every gated bank and the ungated branch against the deepest one with
delay buffers, which the first build showed as 345 ps of delay chains in front
of the lane's ungated registers.

Timing views
------------

Each level's Liberty view is written by OpenSTA's ``write_timing_model`` in a
session of one corner and one mode, from the level's SDC of that mode without
``set_driving_cell``, and the flow then rewrites it
(``flow/view_derates.tcl``). ``write_timing_model``
sets the constraints' timing derates aside while it builds the model, and it
times every arc from ideal slews at the ports, so its checks come out kinder
than the layout. In release 1.0 a lane input's hold check at FF was 16.4 ps
kinder than flat timing, which is 5% of the lane's clock path behind the pin.

The flow therefore times every setup and hold check again with the derates in
place, at slews of 0, 25, 50, 100 and 200 ps on the data pin, and writes it as a
table on the data pin's and the clock pin's slew (0, 10, 20, 40 and 80 ps). A
slower clock pin moves every register of the clock alike, so its effect is
measured once on the clock tree and added to each check. The clock tree paths
and the clock-to-output arcs take the clock pin's slew as their axis too. The
clock-to-output arcs stay underated, because the top derates a view's cell
arcs itself, and a derate in both places would count twice. Since release 1.1.1
each clock-to-output arc is followed by a second one with the earliest
arrivals, kept apart by an ``sdf_cond``, because ``write_timing_model`` writes
the latest arrival alone and the top times hold through it too. On the fifth clean
build's lane at SS, each 20 ps of slew on a data pin moves its setup check by
about 8 ps, and the 14 to 17 ps that the top's feed gives a partition's clock
pin moves every arc by about 5 ps. The top's own views and the respin top's
come from the same script, and the project's view comparison holds every view
to flat timing pin by pin (*Own checks*).

An input whose setup the constraints bound by ``set_max_delay
-ignore_clock_latency`` (``rst_n`` and ``ring_rst_n``) gets a setup arc of its
data path and check alone, because the top applies the same bound at the
view's pin, where there is no clock latency to take off. The shift mode's
views are written with the clock gates' enabled arc unconditioned, since
OpenSTA passes no edge through an ``ICGx*`` whose test enable is held at 1 and
would leave every gated register out of them. The functional views read the
same either way.

The configuration and status cross between the domains as held words with a
four-phase request and acknowledge, each through a two-flop synchronizer
(``ifd_sync2``). The held word is stable for the whole handshake, so its paths
carry a maximum-delay constraint rather than a synchronizer. The core's request
for a transfer and the core's reset state cross as levels through
``ifd_sync2``.

Reset
=====

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low. Each is asserted
asynchronously at its pin and released through a two-flop synchronizer in the
top (``ifd_reset_sync``). The synchronizer's output passes through two further
plain flops, so that an asynchronous assertion reaches the logic only on a
clock edge, and the last output is the domain's synchronous reset, stretched to
at least 4 cycles. All other registers use a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. The partitions take the core reset at
their ``rst_n`` pin and register it there.

The domain's reset therefore stays asserted for 8 rising edges after its pin
rises (2 synchronizer flops, 2 plain flops and the 4-cycle stretch). The ring
pins are registered ahead of the node without a reset, so the byte sampled at
the 8th edge is the first one the node takes, and the ring reset ends at the
7th rising edge of ``ring_clk`` as seen at the port. The ring keeps the
4-cycle stretch. Without it the ring reset would end 4 edges earlier, but never
at the pin's rise, and the sign-off's crossing entry for the ring names the
stretch counter as the gate of its synchronizers.

The configuration handshake survives a core reset at any phase. The core's
``config_acknowledge`` resets to 1 and its ``config_request`` synchronizer has
no reset, so a request that is still high when the core reset ends is closed
without a copy and the ring sends the set again. The case analysis is in the
interface specification, section Resets.

A core reset alone aborts the round, empties the bank state in the lanes and
the sequence store, flushes the report writer, clears the decision's table
once it ends, and invalidates the core's configuration copy until the next
transfer. A ring reset alone resets the ring registers, while the core keeps
its configuration copy. The outcomes at the ports are listed in *Brampton-IFD
interface specification*, section Resets.

Scan
====

Every register is scanned except the first stages of the synchronizers and the
reset synchronizers. The flow swaps flip-flops for ``SDFHx*``. These have only
a ``QN`` output, so the chains invert, and the scan shift simulation accounts
for the inversion at each flop.

Each level has 8 core chains on ``clk``, and the top adds chain 8 on
``ring_clk``, so no chain crosses a clock domain. Core chain ``i`` runs from
``scan_in[i]`` on the top's north edge through ``u_lane0`` to ``u_lane3``, then
``u_decision``, then the top's own registers, and back to ``scan_out[i]``. The
top's registers come last, so that each partition's scan input is driven as in
the RTL, from the port or from the partition before it. Sign-off compares the
partitions' input pins with the RTL, and a scan input driven by a top register
differs there.
A partition's chains are balanced within the partition. In shift, ``scan_en``
selects the scan inputs and ``test_mode`` opens all clock gates.

The shift paths are timed in the ``shift`` mode. In ``func``, ``scan_en`` is
held at 0, so the top's constraints drop the setup checks of the core scan
ports and of the hops through each partition's scan outputs, and keep their
hold checks. This holds only while a scan input and a partition's scan output
reach nothing but ``SI`` pins, partition scan inputs and scan output ports,
through buffers and inverters, and the scan shift check fails otherwise.

Power grid
==========

Each level has its own grid. A partition has M1 and M2 follow-pins, M5 and M6
straps at a 5.4 um pitch, and a macro grid of M5 straps at a 2.7 um pitch over
each SRAM that reaches its M4 supply pins, and it exposes its M6 straps as
pins. The top has the same grid in its own regions and
adds M7 straps at a 10.8 um pitch over the whole die, which cross the
partitions' M6 pins. The top
exposes M7 as its supply pins.

The specification's static IR-drop limit is 2% per rail, taken of the nominal
0.7 V with the typical corner's power, as the sign-off computes it (14 mV).
Against the slow corner's 0.63 V the same 14 mV is 2.2%, and the project's own
analysis of the top prints that stricter figure beside its own. Because the
drops of the levels add, the 2% is shared out between them.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Level
     - Limit
     - Drop
     - SRAM load
   * - ``ifd_lane``
     - 0.75%
     - 5.25 mV
     - 4 x 3 mW (4.8 mA each)
   * - ``ifd_decision``
     - 0.75%
     - 5.25 mV
     - 4 x 5 mW (7.9 mA each)
   * - ``ifd_top``
     - 1.25%
     - 8.75 mV
     - 4 x 3 mW, and the partitions' currents through M7

The shares were 1% a level in release 1.0. The sign-off's check at the top
gives each partition its whole current at one node in its middle, so the top's
figure is the drop of a point load on one strap of a partition's pins: 1.05%
(VDD) and 1.14% (VSS) at the third lane in release 1.0, while the own analysis,
which spreads the same current over the lane's supply vias, puts the top's share
at a lane's pins under 1 mV. The limit bounds the drop that a cell sees, which is
the top's share at its partition's pins plus the partition's own. The top's
lumped figure bounds its share from above, so the top is given 1.25% and each
partition 0.75%, and the two still add to 2%. No grid was changed for this. A
top's figure counts only when the top's power equals the four lanes', the
decision's and its own cells' power, because two earlier top runs left a
partition's power out and one of them passed.

SRAM power is taken as 3 mW per ``fakeram_256x64`` and 5 mW per
``fakeram_256x128``, all active. The standard-cell current comes from the
workload run's activity.

Flops and clock buffers are RVT to keep the idle leakage down. SLVT cells are
planned at no more than 25% of the cells at any level, against the
specification's limit of 35%. The placement runs at 1316c61 have 213 SLVT
instances in the lane (0.4%), 1,005 in the decision (3.4%) and none at the
top.

Spare cells
===========

A spare group holds ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``XOR2x1``, ``AO22x1``
(the mux, since ASAP7 has no MUX2 cell), ``SDFHx1`` and the ``TIELOx1`` that
ties their inputs, 3.456 x 0.27 um or 0.933 um^2 in all. The
groups are placed after global placement on a grid of at most 20 um over every
region where a level places instances. A 20 um grid leaves no point more than
14.1 um (``20 / sqrt(2)``) from a group's centre, within the specification's 15
um. Groups are at least 2% of cell area at each level. Their inputs are tied,
and each spare flop is clocked from ``clk`` through the clock tree and sits on
a scan chain. They are placed more
densely along the lane's cancel datapath and near the decision's status
register.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 16 28

   * - Level
     - Cell area
     - Groups
     - Share
     - Set by
   * - ``ifd_lane``
     - 6,493.9 um^2
     - 149 (139.0 um^2)
     - 2.14%
     - 2% floor, 9.6 um grid
   * - ``ifd_decision``
     - 3,345.2 um^2
     - 92 (85.8 um^2)
     - 2.57%
     - 2% floor, 11.8 um grid
   * - ``ifd_top``
     - 2,207.7 um^2
     - 145 (135.3 um^2)
     - 6.13%
     - 18 um grid over the regions with instances, and 25 groups added for
       coverage

The flow starts from an 18 um grid and refines it until the share is reached,
and it adds a group beside any instance still out of reach. The floorplan
check reports the share and the distance at placement of each level. The
counts above are those of the three placement runs at 1316c61, in which no
cell is farther than 6.9 um from a group in the lane, 8.4 um in the decision
and 11.9 um at the top.

Respin
======

The respin is a metal-only variant of each level (``NAME-respin``) with the
same limits. The top's respin places the two changed partitions and changes
nothing of its own. All placed instances, ties and fillers, and all layers
through M1, stay frozen. A change uses spares only, at most 30 gates, and a new
flop must be a spare already on its clock leaf and scan chain. Each change is
proved equivalent to its patched RTL, and the base-layer XOR between the two
revisions is empty.

Lane rounding
-------------

The respin rounds the channel estimate's scaling to nearest, which removes a
bias in the residual power. A rounding input folded from a constant would leave
nothing to reconnect, and two 16-bit incrementers built from spares take over
60 gates. The base lane therefore drives the carry-in of each scaling adder
from its tie cell (``u_round_tie_i``, ``u_round_tie_q``) and keeps the guard
bits as ``est_guard_i`` and ``est_guard_q``. The respin disconnects each
carry-in from its tie and connects it to the guard net, with spare inverter
pairs only where the wire needs a buffer. A trial ECO on the routed lane proves
the change in the first full pass.

Decision sticky bit
-------------------

The respin turns status bit 29 into a sticky flag (``limit_sticky``). It is
set when a round ends at the iteration limit, that is after ``iter_limit``
cancels, each of which followed a passing test. The round stops there although
the next test might still pass. A round whose last enabled hypothesis falls to
the ``iter_limit``-th cancel also ends at the limit. The set condition is
therefore exactly that of bit 28, and both bits are loaded from the round-end
register ``last_limit`` in the same cycle. Bit 28 describes the last completed
round only, while bit 29 keeps the event until a core reset.

.. list-table:: Status bit 29 in the respin
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Bit 29
   * - round ends at the iteration limit
     - set, in the cycle in which bit 28 is set
   * - round ends on a failing test or with no hypothesis left
     - unchanged, while bit 28 is cleared
   * - core reset
     - cleared, and the whole status word reads 0 during the reset
   * - ring reset
     - unchanged. The ring's copy of the status reads 0 until the next status
       transfer and then shows the bit again.
   * - read of register 0x02 or 0x03
     - unchanged

Only a core reset clears the bit. The decision sees neither a ring reset nor a
status read, because both happen in the ring domain of the top. A clear from
either event would need a new crossing in the top and a new decision pin, and
the top's respin changes nothing of its own.

The ring registers hold the status of the last completed transfer. In the core
cycle in which bit 29 is set, a ring read therefore still returns the previous
status. The status is sampled as one word at the start of each four-phase
handshake, which takes up to about 66 ns with its two-flop synchronizers, so
the new word reaches the ring registers within about 100 ns (10 ring cycles). It
carries bit 28 and the round count of the same round, so a read of register
0x03 never shows bit 29 newly set without bit 28. The 100 ns is derived from
the handshake and is not measured by any bench.

Bits 31 to 29 are tied low in the base revision. The top needs no change,
because it carries all 32 bits of ``stat_word`` to the ring. The routed top
holds the core-side register ``u_config.status_word[29]``, loaded from
``stat_word[29]``, and the ring-side register ``u_ring/status_copy[29]``
behind it.

The flag takes one spare scan flop and two spare gates. No ASAP7 scan flop has
a reset, and ``SDFHx1`` has only a ``QN`` output, so the flop stores the
inverse of the next value and its ``QN`` is the flag itself::

   D = reset | ~(QN | last_limit)      NOR2, then AO22 with paired inputs

``reset`` is the decision's registered reset, or one of its buffered copies
near the status register. The base flow places two spare groups beside the
status register for this change. The flop of ``spare_status_0`` is chained
directly ahead of ``status[28]`` and hangs on the same ungated clock leaf, and
the ``BUFx2`` that drives ``stat_word[29]`` takes its input from that group's
tie net, so the bit has a routed branch of its own. The ECO uses four cells of
the group: a ``NOR2`` of ``reset`` and the flop's ``QN``, an ``AO22`` that ORs
it with the D input of ``status[28]`` into the flop, the flop, and the
inverter on ``QN``, which drives the ``BUFx2``. Note that the spare gates'
outputs carry no wire in the base, so this ECO adds vias on M1, which the
frozen check counts (run record *Decision sticky-bit respin*).

The RTL change is ``eco/sticky/ifd_decision.patch`` against
``rtl/decision/ifd_decision.sv``. ``eco/sticky/ifd_decision_tb.patch`` and
``eco/sticky/ifd_top_tb.patch`` turn the base testbenches into those of the
respin. They expect bit 29 from the rounds since the last core reset, and the
decision's testbench checks in every cycle that the bit equals its previous
value or bit 28, outside a core reset. Their ``sticky`` test runs a round that
ends at the limit with the next test still passing, then rounds that end below
the limit. The decision's then checks that a core reset clears the bit, and
the top's that a ring reset and two status reads leave it and a core reset
clears it.

Respin cases
------------

``model/gen_respin_cases.py`` writes the cases of the respin from the
reference model, in the formats of the base cases. The top's respin holds both
changed partitions, so one folder holds the top cases with both changes.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Folder in ``tests/cases``
     - Contents
   * - ``lane_rounding``
     - the lane cases with the rounded estimate, for the base lane testbench
   * - ``decision_sticky``
     - ``limit_passing``, with the base lanes: a round of 3 cancels at an
       ``iter_limit`` of 3 whose fourth test would pass, a round that ends on
       a failing test and one with nothing present
   * - ``top_respin``
     - the top cases with the rounded estimate, and ``sticky``, which runs the
       rounds of ``limit_passing`` at 24 RBs

The lane's respin runs the base lane runs on ``lane_rounding``. The decision's
respin runs the base decision runs and ``limit_passing`` with ``+test=sticky``
and with ``+test=reset +reset_at=report``. The top's respin runs the base top
runs on ``top_respin`` and ``sticky`` with ``+test=sticky`` and
``+test=ring_rst``.

A planned hold-fix insertion in either ECO is checked with the sign-off timer
before it is applied, because the planning tool can report hold failures that
the timer does not.

RTL freeze
==========

The RTL is frozen at commit 545218a. The last change before the freeze gave the
decision table's ``bitmap_base`` register a reset to its first base, because
synthesis ties the bits that every base shares and the sign-off ``rtl`` check
could not match tied bits that start from an unknown value (run record *Back
end*). From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, recorded in ``runs/`` or in this plan. The outlines
at the freeze stand as ``die_area_um2`` goals in each level's sign-off
configuration.

After the freeze, ``ifd_top_config`` holds ``config_acknowledge`` high through a
core reset and leaves its request synchronizer out of the reset, because the
top bench run ``rst_write`` failed. A transfer of the old set launched during
the core reset satisfied the core when the reset ended. The run ``ring_rst``
failed as well and was settled in the interface specification and the bench
with no RTL change, by stating when the ring reset ends (run record *Reset
tests*).
