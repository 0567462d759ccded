=============================
Brampton-IFD chip integration
=============================

You receive Brampton-IFD as the hard block ``ifd_top``, 524.18 x 263.25 um,
with layers up to M7 and its supply pins on M7. It contains four placements of
the lane partition ``ifd_lane``, the decision partition ``ifd_decision`` and
the top's own logic with its four sequence SRAMs. The core runs on ``clk`` at
1.0 GHz (slow corner SS, 0.63 V, 100 C) and the configuration ring on
``ring_clk`` at 100 MHz. The ports, registers and frame formats are specified
in *Brampton-IFD interface specification*, and this guide covers what you need
to place, clock, reset, test and power the block.

This guide goes with release 1.1.1 (README, section *Release 1.1.1*): both
revisions at every level, from the seventh clean build, whose flow inputs are
those of 96d62d9.

Every level of both revisions passes its sign-off with the release bars. The sign-off results come from the seventh clean build (run
record *Sign-off*, section *Seventh clean build*). The tables
below that depend on a build come from the clean build started at 2bef75c and
restarted at 37efe0d (section *Clean build* of the same records), unless a
table names another; the later clean builds' partition register latencies
differ from them by at most 2 ps in the mean (lane 458.2 ps and decision
511.6 ps at the slow corner), and the other figures of this guide were not
compared line by line with them.

Views
=====

``make`` builds every level and leaves its views in ``build/LEVEL/``, and
``make handoff`` collects them into ``build/handoff/REVISION/LEVEL/`` under the
level's name (for example ``ifd_lane.odb``), where ``REVISION`` is ``base`` or
``respin``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - In ``build/LEVEL/``
     - Notes
   * - Database
     - ``6_final.odb``
     - OpenROAD database after fill
   * - GDS
     - ``6_final.gds``
     - The top's GDS contains the partitions' GDS. The ``fakeram`` SRAM
       cells are empty (no shapes), because the kit has no layout for them.
   * - LEF
     - ``LEVEL.lef``
     - Abstract with the occupied layers bloated
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``;
       ``LEVEL_shift_slow.lib``, ``LEVEL_shift_typical.lib``,
       ``LEVEL_shift_fast.lib``
     - SS, TT and FF of the functional mode and of the shift mode, written
       one session a corner and mode. Setup and hold checks carry the
       on-chip-variation derates and are tables on the data pin's and the
       clock pin's slew. Clock-to-output arcs and clock tree paths are tables
       on the clock pin's slew. Each output has a late clock-to-output arc and
       an early one (``sdf_cond : "early"``), both underated, so you must time
       them with the constraints' derates.
   * - Clock latency
     - ``LEVEL_CORNER_latency.txt``
     - Mean, minimum and maximum register clock latency behind the clock pin
   * - Netlist
     - ``6_final.v``
     - Without fill, decap and tap cells
   * - SPEF
     - ``6_final.spef``
     - Extracted from the final database
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Copies of the level's constraints at the time of the build

``make views`` writes the LEF, the Liberty and the latency files at every
level, the top included. ``make handoff`` was run on the seventh clean build
after its sign-off runs, and it collected all six levels, 107 files for each
base level and 108 for each respin level, each with the sign-off verdict PASS
(``build/handoff/COMPLETE`` lists none as not built).

The hand-off folder of each level also holds ``signoff/`` with the sign-off
run's ``report.json``, ``power/power.log`` and its ``timing/`` reports of both
modes at every corner, the layer comparison against the base
(``layer_compare.txt``, respin only), ``SOURCES`` with the path that each file
was copied from, and ``SHA256SUMS``. ``build/handoff/COMPLETE`` is written only
when every level was collected. A respin level that has no build folder yet
gets a ``NOT_BUILT`` file instead of views. The target is described in *Own
checks*, section Hand-off.

Clocks
======

``clk`` enters at the middle of the top's west edge and ``ring_clk`` at its
east edge. The two clocks are asynchronous, and every path between them is
bounded to 1 ns with no hold check. In the ``shift`` mode both clocks run at
10 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - Period (``func``)
     - Uncertainty
     - Reaches
   * - ``clk``
     - 1.000 ns
     - 30 ps setup, 8 ps hold
     - the top's core registers, the sequence SRAMs and the five partitions'
       clock pins
   * - ``ring_clk``
     - 10 ns
     - 30 ps setup, 8 ps hold
     - the ring node and the ring side of the crossings only

``ring_clk`` may stop at any time outside the ring reset, and ``clk`` may stop
while the block is idle (no symbol in flight and no round, report or read-out
running). A configuration transfer or a status update then waits until the
stopped clock runs again. With ``ring_clk`` idle from power-up no configuration
reaches the core, so ``pilot_ready`` stays low.

Each partition reports the mean latency of its registers behind its clock pin
in ``LEVEL_CORNER_latency.txt``. The top reads the slow figure, feeds each
partition pin through a line of ``BUFx12`` stages every 100 um from a
``BUFx16f`` beside the clock port, and delays its own tree at the root until
its registers meet the latest partition within 10 ps. A partition that arrives
early gets buffers at the head of its feed. You must therefore treat the
block's clock pin as having one insertion delay, the mean latency of the top's
registers, from which all port budgets count.

.. list-table:: Register clock latency, clean build
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Level
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
     - Run
   * - ``ifd_lane``, behind its pin
     - 458.1 (415.3 to 492.1)
     - 323.7
     - 246.4
     - clean build, latency files
   * - ``ifd_lane``, sign-off ``clock_latency_ns``
     - 436
     -
     -
     - lane sign-off, clean build
   * - ``ifd_decision``, behind its pin
     - 512.9 (337.5 to 551.1)
     - 365.8
     - 280.4
     - clean build, latency files
   * - ``ifd_decision``, sign-off ``clock_latency_ns``
     - 489
     -
     -
     - decision sign-off, clean build
   * - ``ifd_top``, own registers of both clocks
     - 729.1 (289.2 to 920.8)
     - 533.9
     - 421.5
     - clean build, latency files
   * - ``ifd_top``, own registers behind ``clk``
     - 871.7
     -
     -
     - clean build, clock tree stage
   * - ``ifd_top``, sign-off ``clock_latency_ns``
     - 768
     -
     -
     - top sign-off, clean build

The latency files are written from the final database with its extracted
wires, one corner a session. The top's file counts all 3727 of its own
registers, those on ``ring_clk`` included, and none inside the partitions. The
clock tree stage works at the slow corner on placement parasitics and reports
3114 of the top's registers. It placed them at 694.1 ps before the delay chain
and at 871.7 ps after 6 delay buffers, and it fed the partition pins at these
arrivals after the head buffers:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Instance
     - Pin (ps)
     - Registers (ps)
     - Head buffers
   * - ``u_lane0``
     - 431.9
     - 890.0
     - 9
   * - ``u_lane1``
     - 422.4
     - 880.5
     - 1
   * - ``u_lane2``
     - 404.2
     - 862.3
     - 8
   * - ``u_lane3``
     - 413.8
     - 871.9
     - 1
   * - ``u_decision``
     - 354.1
     - 867.0
     - 5

Note that ``u_lane0`` reached its registers 18.3 ps after the top's own in
that stage, beyond the 10 ps that the delay chain aims for. The plan budgets
300 ps behind a partition pin, 180 to 400 ps to the pins and 700 ps for the
top's registers (*Brampton-IFD design plan*, section Clock latency budget).
No level meets it in the clean build. The stage prints these figures in
``build/ifd_top/logs/4_cts.log`` (lines ``Partition`` and ``Top registers``).

Ports
=====

Every top port except ``report_ready`` is registered, with at most one buffer
between the pin and its register, and ``report_ready`` drives the load enable
of the report output registers. Inputs are driven by a ``BUFx2_ASAP7_75t_R``
and outputs see 5 fF. A budget is the external delay counted from the clock of
the register nearest the mean clock arrival, and every minimum delay is 0.

.. list-table:: ``ifd_top``
   :header-rows: 1
   :widths: 30 10 14 14 32

   * - Ports
     - Edge
     - Clock
     - Budget
     - Modes
   * - ``pilot_valid``, ``pilot_data``, ``pilot_first``, ``pilot_last``,
       ``pilot_symbol`` (in), ``pilot_ready`` (out)
     - west
     - ``clk``
     - 0.45 ns
     - both, kept in ``shift``
   * - ``report_valid``, ``report_first``, ``report_last``, ``report_data``
       (out), ``report_ready`` (in)
     - east
     - ``clk``
     - 0.50 ns
     - both, kept in ``shift``
   * - ``ring_in_valid``, ``ring_in_data`` (in), ``ring_out_valid``,
       ``ring_out_data`` (out)
     - east
     - ``ring_clk``
     - 4.0 ns
     - both
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - north
     - ``clk``
     - 0.5 ns ``func``, 4.0 ns ``shift``
     - setup dropped in ``func``, hold kept
   * - ``scan_in[8]``, ``scan_out[8]``
     - north
     - ``ring_clk``
     - 4.0 ns
     - both
   * - ``rst_n``, ``ring_rst_n``
     - west, east
     - none
     - 1 ns assertion
     - asynchronous, no hold check
   * - ``scan_en``, ``test_mode``
     - north
     - none
     - constant
     - 0 in ``func``, 1 in ``shift``

The sign-off configuration budgets the core scan ports at 0.5 ns in
``func``, while the ``func`` SDC drops their setup checks and those of the
chain hops through the partitions' scan outputs, since ``scan_en`` is held at 0
there and no captured value depends on a scan input. Their hold checks stay.
The scan shift check (``scripts/scan_shift``) fails if a scan input or a
partition's scan output reaches any pin but an ``SI`` pin, a partition's scan
input or a scan output port, which is the condition that these exceptions rest
on.

Inside the block every partition port is budgeted at 0.60 ns input and output
delay at its own level. Those budgets matter to you only through flat timing,
which still misses (see `Open items`_).

Resets
======

Both resets are active low, asserted asynchronously at the pin and released
through a two-flop synchronizer, two plain flops and a stretch of at least 4
cycles (``ifd_reset_sync``). An assertion reaches the logic only on a clock
edge, so the clock of each domain must run while its reset is low.

.. list-table::
   :header-rows: 1
   :widths: 14 12 28 46

   * - Reset
     - Clock
     - Release
     - Effect
   * - ``rst_n``
     - ``clk``
     - 8 rising edges after the pin rises. The top registers it once more
       for the partitions' ``rst_n`` pins, and each partition registers it
       again at its pin.
     - aborts the round, empties the banks, flushes the report writer, holds
       ``pilot_ready`` and ``report_valid`` low, clears the decision's table
       after it ends and drops the core's configuration copy
   * - ``ring_rst_n``
     - ``ring_clk``
     - at the 7th rising edge after the pin rises, and the byte sampled at
       the 8th edge is the first one taken
     - holds ``ring_out_valid`` low, drops arriving bytes and resets the ring
       registers, while the core keeps its configuration copy

No release order is required. After every core reset the core asks the ring
for the configuration, and ``pilot_ready`` stays low until that transfer is
complete. The ring must therefore be out of reset with ``ring_clk`` running
before the block takes pilots. Ring writes made during a core reset go into the
set that is sent after it, except a write that ends less than one ``ring_clk``
cycle before the release, which can follow in the next transfer.

That last rule holds for RTL at or after c758536, where the core holds its
configuration acknowledge high through a core reset (run record *Reset
tests*). The clean build's top was synthesized from the RTL of 37efe0d and
contains the change. The outcomes in each phase of the handshake are listed in
*Brampton-IFD interface specification*, section Resets.

Ring node
=========

The block is one node of the chip's daisy-chained configuration ring, on the
east edge. A packet is 4 bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high (hop count, ``{write, addr[6:0]}``, data high, data low).
Each byte leaves on ``ring_out_`` two ``ring_clk`` cycles after it arrives, and
``ring_out_data`` is 0 while ``ring_out_valid`` is low. The node decrements the
hop count and takes a packet whose hop count is 0, so you address the block by
its position in the ring. A hop count of 0 or 0xFF leaves as 0xFF. Register
0x00 reads 0x1FD1, which you can use to find the node. The registers are listed
in *Brampton-IFD interface specification*, section Registers.

Scan
====

The top has 9 chains. Core chain ``i`` runs on ``clk`` from ``scan_in[i]``
through ``u_lane0``, ``u_lane1``, ``u_lane2``, ``u_lane3`` and ``u_decision`` to
the top's own registers and out at ``scan_out[i]``. Chain 8 runs on
``ring_clk`` through the top's ring registers alone, so no chain crosses a
clock domain. You shift with ``scan_en`` and ``test_mode`` at 1 and every clock
at 10 ns. ``test_mode`` opens every clock gate and must be held at 0 in
functional operation.

The flops are ``SDFHx*`` cells, which have only a ``QN`` output, so every flop
inverts the shifted bit and a chain of odd length returns it inverted. Every
register is scanned except the first stages of the synchronizers and the reset
synchronizers. Spare flops sit on the chains (155 in each lane, 95 in the
decision and 148 in the top's own logic).

.. list-table:: Chain lengths in flops, clean build
   :header-rows: 1
   :widths: 20 50 30

   * - Chains
     - Length
     - Run
   * - top 0 to 7
     - 3640, 3636, 3633, 3620, 3622, 3615, 3665, 3677
     - clean build, top scan shift
   * - top 8
     - 583
     - clean build, top scan shift
   * - each lane, 0 to 7
     - 722, 722, 721, 720, 721, 718, 726, 728
     - clean build, partition scan shift
   * - decision, 0 to 7
     - 355, 357, 355, 352, 357, 360, 372, 364
     - clean build, partition scan shift

The lengths were counted by ``scripts/scan_shift`` on the clean build's
netlists. It found one inversion per flop on every chain, and its shift
simulation passed on every chain of the lane, the decision and the top.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner and 0.7 V nominal. The specification allows a static IR drop of 2% per
rail in all, taken of the nominal 0.7 V with the typical corner's power, as
the sign-off computes it (14 mV). Because the drops of the levels add, each
partition is given 0.75% (5.25 mV) and the top 1.25% (8.75 mV). The sign-off's
check at the top gives each partition its whole current at one node in its
middle, so the top's figure bounds its share at the partitions' pins from
above. Against the slow corner's 0.63 V, 14 mV is 2.2%, and the project's own
analysis of the top prints that reading beside its own. The partitions expose their M6 straps (0.288 um at a 5.4 um pitch) as pins. The
top lays M7 straps of 0.544 um at a 5.4 um pitch over the whole die, which
cross the partitions' M6 pins, and exposes them as its supply pins. You must
connect to the top's M7 straps only.

.. list-table:: Static IR drop and power, seventh clean build
   :header-rows: 1
   :widths: 16 12 24 18 30

   * - Level
     - Share
     - Drop
     - Power
     - Run
   * - ``ifd_lane``
     - 0.75%
     - 0.58% (4.04 mV)
     - 47.3 mW
     - lane sign-off
   * - ``ifd_decision``
     - 0.75%
     - 0.41% (2.86 mV)
     - 34.8 mW
     - decision sign-off
   * - ``ifd_top``
     - 1.25%
     - 1.05% (7.38 mV) VDD, 1.14% (7.99 mV) VSS, at ``u_lane3``
     - 253.0 mW, whole block
     - top sign-off
   * - ``ifd_top``, at the partitions' pins
     - 1.25%, and 2% with the partition's own
     - at most 0.94 mV (0.13%) at a partition's pins, 4.83 mV (0.69%) with a lane's own drop; 3.33 mV (0.48%) at the top's own cells
     - \-
     - ``scripts/top_ir.tcl``

The sign-off's static run of the top puts each partition's whole power on one
node at its middle, so its worst drop is read at one lane's middle and bounds
the top's share at the partitions' pins from above. ``scripts/top_ir.tcl``
spreads each partition's current over its own supply vias and adds the
partition's own drop at its pins. The top's power of 253.0 mW is its own cells' and SRAMs' 29.1 mW with the four lanes' 47.3 mW each and the decision's 34.8 mW, as the partitions' runs give them. The power comes from the
workload's activity at 1.0 GHz with 3 mW for each ``fakeram_256x64`` and 5 mW
for each ``fakeram_256x128``, all active, so every figure that passes through
an SRAM is an estimate.

Respin
======

The respin is a metal-only variant of each level. Every placed instance, tie
and filler and every layer through M1 stay frozen, and the outline, pins and
pin order are kept, so a respin partition fits the base's place in the top. A
change uses at most 30 spare gates, and a new flop must be a spare already on
its clock leaf and scan chain. A spare group holds ``NAND2x1``, ``NOR2x1``,
``INVx1``, ``XOR2x1``, ``AO22x1``, ``SDFHx1`` and a ``TIELOx1``.

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - Level
     - Changed nets
     - Spares
     - State
   * - ``ifd_lane`` (rounding)
     - The carry-in pins of the two scaling adders move from the tie nets
       ``round_carry_i`` and ``round_carry_q`` (driven by ``u_round_tie_i``
       and ``u_round_tie_q``) to ``est_guard_i`` and ``est_guard_q``. Four
       nets are rerouted.
     - none, and no cell is added, removed, moved or resized
     - built into ``build/ifd_lane_rounding``, SIGNOFF PASS
   * - ``ifd_decision`` (sticky bit)
     - Status bit 29 becomes ``limit_sticky``. The input of the ``BUFx2`` that
       drives ``stat_word[29]`` moves from the status spare group's tie net
       (``spare_status_0_tie_lo``) to the flag.
     - ``spare_status_0``, wired in the base: ``SDFHx1`` on the status
       register's clock leaf, ``NOR2``, ``AO22``, ``INVx1``, ``NAND2``,
       ``XOR2`` (6 spare gates)
     - built into ``build/ifd_decision_sticky``, SIGNOFF PASS
   * - ``ifd_top``
     - None of its own. It places the two changed partitions.
     - none
     - built into ``build/ifd_top_respin``, SIGNOFF PASS

In the fourth to seventh clean builds both partition respins pass every check, ``frozen`` with
every layer through M1 among them. Each ECO holds the base's access via of
every pin that it reconnects: a ``VIA12`` blockage over the rest of the pin's
M1 while the changed nets route, and for pins that the cell also draws on M2
the base's via and M2 pad as a fixed special wire, added to the net's wire
after routing unless the router placed a via at that spot (run records *Lane
rounding respin* and *Decision sticky-bit respin*, sections *Pin access held
to the base*). In the seventh clean build, the layer comparison of the base and
respin GDS through M1 (``scripts/layer_compare.py``) found no difference at any of the three levels.

Note that both top SDCs hold ``u_decision/stat_word[29]`` at 0, because bit 29
is tied in the base. The respin top must drop that case analysis for bit 29, or
the flag's path into ``u_config.status_word[29]`` is untimed. The copies in
``build/ifd_top_respin/constraints/`` that its build and sign-off read hold
bits 30 and 31 only.

Open items
==========

Every level of both revisions passes its sign-off with the release bars.
The open items that concern you are these:

- The timing views are not yet true to flat timing within 2 ps at every pin.
  The project's view comparison reads setup through a partition pin at most
  4.0 ps kinder than flat timing, and through a top port at most 4.8 ps
  (``scan_in[1]`` in the shift mode at SS), and hold through the top's
  outputs at most 3.6 ps kinder at SS; hold at FF has no failing pin, and no
  pin reads more than 2.5 ps harsher. The gap lies between partitions, where
  a view's input is a lumped capacitance at the end of the top's wire. You
  should keep a few ps of margin when you time the block through the views
  alone. Flat timing across the hierarchy passes (+1.2 ps setup at SS and
  +3.3 ps hold at FF, both inside the decision, and the same within 0.1 ps
  for the respin).
- ``rst_n`` and ``ring_rst_n`` are bounded to 1 ns from their ports by
  ``set_max_delay -ignore_clock_latency`` in the top's constraints. The top's
  views give each a setup arc of its path to the reset synchronizer and the
  check there, with no clock latency, so you must apply the same 1 ns bound
  in your own constraints for the arc to mean it.
- The decision's setup margin at SS is 1.2 ps at sign-off.
- The block does not cancel an interferer correctly beyond a timing offset of
  0.41 us at 30 kHz (0.82 us at 15 kHz), as *Brampton-IFD design plan*,
  section Timing offset, states.
