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

The lane is signed off, and the decision and the top are not (see `Open
items`_). Every figure below that depends on a build comes from the closure
build and its whole sign-off runs (run records *Back end* and *Sign-off*,
section *Closure build*). In that build the partitions were placed with the
flow of ed8e676 and finished at 68e7f8c, and the top was synthesized from the
RTL of c758536 and built with the flow of c70ef45 to f536308.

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
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS, TT and FF, written one session a corner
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
level, the top included. ``make handoff`` was not run on the closure build, so
no hand-off folder of it exists yet.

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

Each partition reports the mean latency of its registers behind its clock pin
in ``LEVEL_CORNER_latency.txt``. The top reads the slow figure, feeds each
partition pin through a line of ``BUFx12`` stages every 100 um from a
``BUFx16f`` beside the clock port, and delays its own tree at the root until
its registers meet the latest partition within 10 ps. A partition that arrives
early gets buffers at the head of its feed. You must therefore treat the
block's clock pin as having one insertion delay, the mean latency of the top's
registers, from which all port budgets count.

.. list-table:: Register clock latency, closure build
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Level
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
     - Run
   * - ``ifd_lane``, behind its pin
     - 459.9 (415.4 to 492.9)
     - 325.0
     - 247.5
     - closure build, latency files
   * - ``ifd_lane``, sign-off ``clock_latency_ns``
     - 438
     -
     -
     - lane sign-off, closure build
   * - ``ifd_decision``, behind its pin
     - 509.5 (460.4 to 561.0)
     - 363.2
     - 278.4
     - closure build, latency files
   * - ``ifd_decision``, sign-off ``clock_latency_ns``
     - 485
     -
     -
     - decision sign-off, closure build
   * - ``ifd_top``, own registers of both clocks
     - 720.5 (301.2 to 888.7)
     - 523.6
     - 411.0
     - closure build, latency files
   * - ``ifd_top``, own registers behind ``clk``
     - 855.2
     -
     -
     - closure build, clock tree stage
   * - ``ifd_top``, sign-off ``clock_latency_ns``
     - 762
     -
     -
     - top sign-off, closure build

The latency files are written from the final database with its extracted
wires, one corner a session. The top's file counts all 3723 of its own
registers, those on ``ring_clk`` included, and none inside the partitions. The
clock tree stage works at the slow corner on placement parasitics and reports
3109 of the top's registers. It placed them at 707.8 ps before the delay chain
and at 855.2 ps after 5 delay buffers, and it fed the partition pins at these
arrivals after the head buffers:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Instance
     - Pin (ps)
     - Registers (ps)
     - Head buffers
   * - ``u_lane0``
     - 401.6
     - 861.5
     - 8
   * - ``u_lane1``
     - 386.5
     - 846.4
     - 0
   * - ``u_lane2``
     - 403.6
     - 863.5
     - 8
   * - ``u_lane3``
     - 425.7
     - 885.6
     - 1
   * - ``u_decision``
     - 354.1
     - 863.6
     - 5

Note that ``u_lane3`` reached its registers 30.4 ps after the top's own in
that stage, beyond the 10 ps that the delay chain aims for. The plan budgets
300 ps behind a partition pin, 180 to 400 ps to the pins and 700 ps for the
top's registers (*Brampton-IFD design plan*, section Clock latency budget).
No level meets it in the closure build. The stage prints these figures in
``build/ifd_top/logs/4_cts.log`` (lines ``Partition`` and ``Top registers``).

Ports
=====

Every top port is registered, with at most one buffer between the pin and its
register. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs see 5 fF.
A budget is the external delay counted from the clock of the register nearest
the mean clock arrival, and every minimum delay is 0.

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

``report_ready`` drives the load enable of the report output registers
directly. The sign-off configuration budgets the core scan ports at 0.5 ns in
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
tests*). The closure build's top was synthesized from that RTL and contains
the change. The outcomes in each phase of the handshake are listed in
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
decision and 144 in the top's own logic).

.. list-table:: Chain lengths in flops, closure build
   :header-rows: 1
   :widths: 20 50 30

   * - Chains
     - Length
     - Run
   * - top 0 to 7
     - 3639, 3637, 3631, 3617, 3618, 3613, 3660, 3682
     - closure build, top scan shift
   * - top 8
     - 590
     - closure build, top scan shift
   * - each lane, 0 to 7
     - 722, 722, 721, 720, 721, 718, 726, 728
     - closure build, partition scan shift
   * - decision, 0 to 7
     - 355, 357, 355, 352, 357, 360, 372, 364
     - closure build, partition scan shift

The lengths were counted by ``scripts/scan_shift`` on the closure build's
netlists. It found one inversion per flop on every chain, and its shift
simulation passed on every chain of the lane, the decision and the top.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner. The specification allows a static IR drop of 2% per rail in all, and
because the drops of the levels add, each level is given 1% (6.3 mV). The
partitions expose their M6 straps (0.288 um at a 5.4 um pitch) as pins. The
top lays M7 straps of 0.544 um at a 5.4 um pitch over the whole die, which
cross the partitions' M6 pins, and exposes them as its supply pins. You must
connect to the top's M7 straps only.

.. list-table:: Static IR drop and power, closure build
   :header-rows: 1
   :widths: 16 12 24 18 30

   * - Level
     - Share
     - Drop
     - Power
     - Run
   * - ``ifd_lane``
     - 1%
     - 0.58% (4.04 mV)
     - 47.3 mW
     - lane sign-off, closure build
   * - ``ifd_decision``
     - 1%
     - 0.43% (3.02 mV)
     - 34.9 mW
     - decision sign-off, closure build
   * - ``ifd_top``
     - 1%
     - 1.05% (7.38 mV) VDD, 1.14% (7.99 mV) VSS
     - 252.2 mW, whole block
     - top sign-off, closure build
   * - ``ifd_top``, own cells
     - 1%
     - 0.67% (4.20 mV) VDD, 0.58% (3.68 mV) VSS
     - 16.3 mW
     - top sign-off (power), ``scripts/top_ir.tcl`` (drop), closure build

The sign-off's static run of the top puts each partition's whole power on one
node at its middle, so its worst drop is read at ``u_lane3``. That row stands
open with its reason. ``scripts/top_ir.tcl`` spreads each partition's current
over its own supply vias and adds the partition's own drop at its pins. It
passes on the closure build with at most 4.20 mV (0.67%) at the top's own
cells against 6.3 mV, and at most 4.83 mV (0.77%) at a lane's pins
(``u_lane0`` and ``u_lane2``, VSS) against 12.6 mV. The top's own standard
cells draw 16.3 mW (internal, switching and leakage) of the 252.2 mW of the
whole block. The power comes from the workload's activity at 1.0 GHz with 3 mW for each
``fakeram_256x64`` and 5 mW for each ``fakeram_256x128``, all active, so every
figure that passes through an SRAM is an estimate.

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
     - built into ``build/ifd_lane_rounding``, whole run OPEN on ``frozen``
       only
   * - ``ifd_decision`` (sticky bit)
     - Status bit 29 becomes ``limit_sticky``. The input of the ``BUFx2`` that
       drives ``stat_word[29]`` moves from the tie net of bits 31 to 29 to the
       flag.
     - ``spare_status_0``: ``SDFHx1`` on the status register's clock leaf,
       ``NOR2``, ``AO22``, ``INVx1``
     - built into ``build/ifd_decision_sticky``, whole run OPEN on
       ``frozen`` and the base's clock slew
   * - ``ifd_top``
     - None of its own. It places the two changed partitions.
     - none
     - not built

Both respins were made on the closure build's partitions and judged by whole
sign-off runs. The rounding respin passes every check but ``frozen``, which
counts 2 changes on M1: a new ``VIA12`` on ``est_guard_q`` at (96.705,
88.605) and the ``VIA12`` of ``round_carry_q`` gone from (96.705, 88.785),
where the router takes another access point on the carry-in pin that joins the
guard net. The routed stubs on the guard nets in the closure build's lane
removed the other new vias, and the ECO keeps the tie vias (run record *Lane
rounding respin*). The sticky-bit respin passes every check but ``frozen`` and
``clocks``. ``frozen`` counts 7 changes on M1 (12 ``VIA12`` added, 9 gone).
Three land on the outputs of the spare NOR2, AO22 and inverter, which have no
wire in the base, and the others are the router taking another access point,
36 to 180 nm away, on pins of nets that gain a load (run record *Decision
sticky-bit respin*). ``clocks`` fails on the base's clock slew of 112.3 ps at 11
spare-flop clock pins, which a metal-only respin keeps.

Note that both top SDCs hold ``u_decision/stat_word[29]`` at 0, because bit 29
is tied in the base. The respin top must drop that case analysis for bit 29, or
the flag's path into ``u_config.status_word[29]`` is untimed.

Open items
==========

Every open sign-off item stands in ``signoff/pending`` with its figure and
reason. The ones that concern you are these:

- Only the lane has a passing whole sign-off run (SIGNOFF PASS).
- The decision's run is OPEN on clock slew of 112.3 ps (TT) against 60 ps at
  11 spare-flop clock pins, which the tree builder left on branch nets.
- The top's whole run ended FAIL on three rows of the pending list that the
  rebuild made stale (``equiv``, ``rtl``, ``macros``) and on the core scan
  inputs in ``crossings``. With the list corrected and a static crossing entry
  added, a run of those four checks alone passes. The top stays open on hold
  (-6.3 ps at the fast corner on 19 pilot input registers), port skew (87.8 ps
  against 50 ps at 150 of 216 port registers), clock slew (70.4 ps on 28
  pins), signal slew on 4 pins, fanout on 2 clock leaves, the decision's open
  run and the sign-off's static drop.
- Flat timing across the hierarchy misses setup by 23.6 ps (slow) and hold by
  31.6 ps (fast). The partitions' views hide both, so you must not take the
  partition Liberty views as proof of timing at the top.
- SRAM clocks lead their registers by 15.3 to 34.6 ps in the lane, 23.2 to
  32.1 ps in the decision and 17.9 to 27.1 ps at the top, against 20 to 30 ps.
- ``make handoff`` has not been run on the closure build.
- The rounding respin is OPEN on ``frozen`` (2 changes on M1), and the
  sticky-bit respin on ``frozen`` (7 changes on M1) and the base's clock slew.
  The respin top has not been built, so neither revision is signed off at
  every level.
- The block does not cancel an interferer correctly beyond a timing offset of
  0.41 us at 30 kHz (0.82 us at 15 kHz), as *Brampton-IFD design plan*,
  section Timing offset, states.
