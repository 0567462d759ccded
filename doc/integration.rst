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

Nothing in this revision is signed off. Every figure below that depends on a
build comes from a named run of the previous complete build (run records
*Back end* and *Sign-off*). The closure build that is in progress (flow at
ed8e676, with shallower partition trees) will change the clock and timing
figures, and its figures are not in this revision of the notes. The top of
record is the run *top back end*, which has the last whole sign-off run of the
top. The third top is the run *top back end with the stitch fix* (b28b262),
which has a partial sign-off run only.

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

Note that ``make views`` writes the LEF, the Liberty and the latency files for
the partitions only. The top has none in this revision, so ``make handoff``
fails at the top until the flow writes them.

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

.. list-table:: Register clock latency, previous build
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Level
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
     - Run
   * - ``ifd_lane``, behind its pin
     - 464.4 (78.9 to 517.3)
     - 324.7
     - 245.0
     - lane back end, latency files
   * - ``ifd_decision``, behind its pin
     - 551.0 (512.6 to 600.5)
     - 390.6
     - 296.7
     - decision back end, rebuilt, latency files
   * - ``ifd_top``, own registers behind ``clk``
     - 879.6
     -
     -
     - top back end with the stitch fix, clock tree stage
   * - ``ifd_top``, sign-off ``clock_latency_ns``
     - 765
     -
     -
     - third top's partial sign-off run

The typical and fast corners of the top are not reported by the clock tree
stage. In the same clock tree run (slow corner, placement parasitics) the
partition pins were fed at these arrivals after the head buffers:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Instance
     - Pin (ps)
     - Registers (ps)
     - Head buffers
   * - ``u_lane0``
     - 407.4
     - 871.8
     - 8
   * - ``u_lane1``
     - 428.3
     - 892.7
     - 1
   * - ``u_lane2``
     - 410.0
     - 874.4
     - 8
   * - ``u_lane3``
     - 419.6
     - 884.0
     - 1
   * - ``u_decision``
     - 339.0
     - 890.0
     - 4

The plan budgets 300 ps behind a partition pin, 180 to 400 ps to the pins and
700 ps for the top's registers (*Brampton-IFD design plan*, section Clock
latency budget). No level met it in the previous build. The clock tree stage
prints these lines in ``build/ifd_top/logs/4_cts.log`` (``Partition``, ``Top
registers``), and the closure build's figures will come from there and from
its latency files.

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
directly, and its path into ``u_report`` missed setup by 2.7 ps in the top of
record. The sign-off configuration budgets the core scan ports at 0.5 ns in
``func``, while the ``func`` SDC drops their setup checks since ed8e676. The
previous build's tops were built and judged with the SDC before that change.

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

That last rule holds only for RTL at or after c758536, where the core holds
its configuration acknowledge high through a core reset (run record *Reset
tests*). Every routed top of the previous build is older than that change, so
a core reset during ring writes can start the first symbol with the old set
there. The outcomes in each phase of the handshake are listed in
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
synchronizers. Spare flops sit on the chains (149 in each lane, 91 in the
decision and 138 in the top's own logic).

.. list-table:: Chain lengths in flops, previous build
   :header-rows: 1
   :widths: 20 50 30

   * - Chains
     - Length
     - Run
   * - top 0 to 7
     - 3638, 3636, 3627, 3616, 3624, 3610, 3652, 3665
     - top back end with the stitch fix
   * - top 8
     - 585
     - top back end with the stitch fix
   * - each lane, 0 to 7
     - 722, 722, 721, 720, 721, 717, 724, 725
     - lane back end
   * - decision, 0 to 7
     - 355, 357, 354, 350, 357, 360, 371, 364
     - decision back end, rebuilt

The lengths were counted by tracing the previous build's netlists with the
trace of ``scripts/scan_shift``, which found one inversion per flop on every
chain. The shift simulation of the own checks passed on the lanes, the
decision and the top of record. The third top was traced but not shifted in
simulation.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner. The specification allows a static IR drop of 2% per rail in all, and
because the drops of the levels add, each level is given 1% (6.3 mV). The
partitions expose their M6 straps (0.288 um at a 5.4 um pitch) as pins. The
top lays M7 straps of 0.544 um at a 5.4 um pitch over the whole die, which
cross the partitions' M6 pins, and exposes them as its supply pins. You must
connect to the top's M7 straps only.

.. list-table:: Static IR drop and power, previous build
   :header-rows: 1
   :widths: 16 12 24 18 30

   * - Level
     - Share
     - Drop
     - Power
     - Run
   * - ``ifd_lane``
     - 1%
     - 0.44% (3.05 mV)
     - 46.9 mW
     - lane sign-off
   * - ``ifd_decision``
     - 1%
     - 0.49% (3.45 mV)
     - 34.7 mW
     - decision sign-off
   * - ``ifd_top``
     - 1%
     - 1.05% VDD, 1.13% VSS
     - 215.6 mW, whole block
     - top sign-off (top of record)
   * - ``ifd_top``
     - 1%
     - 0.56% (3.94 mV)
     - not taken
     - third top's partial sign-off run

The drop of the top of record is read at the lanes, where the sign-off's static
run puts each partition's whole power on one node, and its own cells read at
most 0.36%. That row stands open with its reason. The third top's partial run
reports 62.7 mW against the 215.6 mW of the whole run, and the difference has
not been traced, so its figure is not given as the block's power. The power
comes from the workload's activity at 1.0 GHz with 3 mW for each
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
     - being rebuilt into ``build/ifd_lane_rounding``
   * - ``ifd_decision`` (sticky bit)
     - Status bit 29 becomes ``limit_sticky``. The input of the ``BUFx2`` that
       drives ``stat_word[29]`` moves from the tie net of bits 31 to 29 to the
       flag.
     - ``spare_status_0``: ``SDFHx1`` on the status register's clock leaf,
       ``NOR2``, ``AO22``, ``INVx1``
     - built into ``build/ifd_decision_sticky``; ``frozen`` open
   * - ``ifd_top``
     - None of its own. It places the two changed partitions.
     - none
     - not built

The previous rounding respin (in ``build/eco/rounding``) failed the sign-off
``frozen`` check on 4 ``VIA12`` changes, on ``est_guard_i`` and
``est_guard_q`` (new) and ``round_carry_i`` and ``round_carry_q`` (gone). It
wrote no LEF, Liberty or SPEF and had no bench. Its sign-off passed
placement, routing, timing, electrical, LVS and DRC. The ECO that replaced it
kept both tie vias in its third trial and left 3 changes in ``frozen``, the new
driver vias on the two guard nets and one carry-in access via moved by
0.036 um (run record *Lane rounding respin*). The driver vias can only go away
with a routed stub on each guard net in the base.

Note that both top SDCs hold ``u_decision/stat_word[29]`` at 0, because bit 29
is tied in the base. The respin top must drop that case analysis for bit 29, or
the flag's path into ``u_config.status_word[29]`` is untimed.

Open items
==========

Every open sign-off item stands in ``signoff/pending`` with its figure and
reason. The ones that concern you are these:

- No level has a passing whole sign-off run. Every level leaves its spare
  flops undecided in ``equiv``.
- The decision misses setup by 5.4 ps and hold by 3.2 ps and has 73
  scan-enable pins over the 250 ps slew limit.
- The top of record misses functional output setup on ``scan_out[3]``
  (-95.5 ps), port skew (105.8 ps against 50 ps) and slew, and its ``rtl`` and
  ``equiv`` checks fail at the lanes' scan inputs. The third top, built with
  the stitch fix, fixes ``rtl`` and ``macros`` and the static drop, but still
  misses setup by 6.2 ps from ``scan_in[2]``, port skew by 35.7 ps, clock slew
  at spare flops (224 ps) and signal slew on 289 pins. It has no whole run.
- Flat timing across the hierarchy misses setup by 48.8 ps (slow) and hold by
  30.3 ps (fast). The partitions' views hide both, so you must not take the
  partition Liberty views as proof of timing at the top.
- SRAM clocks lead their registers by 13.9 to 66.6 ps against 20 to 30 ps,
  and 27 cells lie beyond 15 um of a spare group.
- The flow writes no LEF, Liberty or latency file for the top, so the top
  cannot be handed off as a hard block yet.
- No routed top contains the configuration transfer fix.
- The previous rounding respin failed ``frozen`` and had no bench. Its
  rebuild into ``build/ifd_lane_rounding`` has no sign-off run yet, and the
  sticky-bit respin and the respin top have not been built.
- The block does not cancel an interferer correctly beyond a timing offset of
  0.41 us at 30 kHz (0.82 us at 15 kHz), as *Brampton-IFD design plan*,
  section Timing offset, states.
