======
Spares
======

The placement stage builds the spare groups in ``flow/spares.tcl`` from the
building blocks in ``flow/spares_topup.tcl``, which also holds the top-up that
a later stage can call. This record covers four changes: the clock of the spare
flops, the coverage of cells added after placement, the spare group at the
decision's status register and the stubs on the lane's guard nets.

The runs below used the flow at ed8e676, which holds the two spare scripts of
this record, in a scratch build folder, with the command of the place stage::

   env LEVEL=ifd_lane BUILD_DIR=<scratch> SDC_FILE=constraints/ifd_lane_func.sdc THREADS=3 \
     openroad -exit -no_init -threads 3 flow/detail_place.tcl

Each level started from a copy of its ``3_gpl.odb``. The equivalence runs used
``signoff run <copy of the level's configuration> --only equiv`` with
``files.odb`` pointed at the scratch database.

Spare flops and equivalence
===========================

Sign-off's ``equiv`` left spare flops undecided at every level::

   error registers: 15 of 5765 registers' next states are undecided: spare_0_2_sdfhx1, spare_1_2_sdfhx1, spare_4_10_sdfhx1, ...

The sign-off guide asks for spares that are created after global placement
with their inputs tied, and needs no entry for them. Ours met that, but each
spare flop took the clock net of its nearest scan flop, and in the banks that
net comes from a clock gate that synthesis inserted. Every undecided flop sits
behind such a gate, and no spare on the root gate or on a clock port is
undecided. A flop behind a functional gate keeps its unknown start value while
the gate is shut, so its next state is not a constant.

.. list-table:: Spare flops by clock source in the last whole runs
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Behind a synthesis gate, undecided
     - Behind a synthesis gate, decided
     - Root gate or clock port, undecided
   * - ``ifd_lane``
     - 15
     - 8
     - 0 of 126
   * - ``ifd_decision``
     - 62
     - 5
     - 0 of 24
   * - ``ifd_top`` (third top)
     - 89
     - 20
     - 0 of 29

Why some flops behind a synthesis gate were decided was not worked out. To
test the cause, the 23 gated spare flops of the routed lane were moved onto a
root-gated leaf in a copy of ``6_final.odb``, and ``equiv`` then passed (6 of 6
items). The command is therefore not at fault, and no ``tool:`` row is needed.

The stage now clocks every spare flop from the nearest scan flop whose clock
comes from a clock port or from the root gate (``*.u_icg``) through buffers
alone. The flop still joins the chain just ahead of its nearest scan flop,
since the tree is not built yet and the chains cross leaves everywhere.

.. list-table:: ``equiv`` before and after
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Routed level, old flow
     - Placed level, new flow
   * - ``ifd_lane``
     - open, 15 of 5765 registers undecided
     - pass, 5768 of 5768 registers proved
   * - ``ifd_decision``
     - open, 62 of 2865 registers undecided
     - pass, 2867 of 2867 registers proved
   * - ``ifd_top``
     - open, 89 of 3699 registers undecided
     - not run (see below)

On the clock trees that the clean rebuild built with this flow
(``4_1_tree.odb``), all 153 spare flops of the lane and all 94 of the decision
hang on free clocks, and on the placed top all 137 hang on ``clk`` or
``ring_clk``. The scan shift simulation (``scripts/scan_shift`` with
``--netlist``) passed all 8 chains of the placed lane and of the placed
decision.

Coverage
========

The project's check (``scripts/targets.py``, spare coverage) failed on the
final databases because the SRAM clock buffers and some hold and tree buffers
lie where no cell stood at placement. The clock tree stage puts each
``clkbuf_macro_*`` two buffer widths west of its SRAM, at the height of the
clock pin, or east of it where the core ends. The placement stage now predicts
these four sites at each partition and adds a group at any site that the grid
leaves more than 12 um from a group.

Buffers from hold repair, the tree and long-wire repair cannot be predicted.
``spares_topup STAGE`` measures coverage as the floorplan check does, adds a
full group on each cell farther than 14 um from a group, chains its flop just
ahead of the nearest scan flop on a free clock and takes that flop's clock
leaf and scan enable, and legalizes. Hold repair is over when it runs, so the
new flop shares the leaf of the flop that follows it.

.. list-table:: Coverage before and after the top-up, on copies of the routed ECO databases
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Before
     - After
     - Groups added
   * - ``ifd_lane``
     - 3 cells beyond, worst 32.5 um
     - 0 beyond, worst 9.8 um
     - 2
   * - ``ifd_decision``
     - 21 cells beyond, worst 28.8 um
     - 0 beyond, worst 11.3 um
     - 2
   * - ``ifd_top`` (third top)
     - 9 cells beyond, worst 30.0 um
     - 0 beyond, worst 13.0 um
     - 5

At placement the new flow leaves no cell of the lane or the decision beyond
15 um (worst 6.9 um and 8.4 um). At the top, the repair that the place stage
runs after the spares put ``wire4859`` 15.1 um from a group, and
``spares_topup place`` on that database added one group and left the worst
cell at 12.1 um. The top-up must therefore be called after the last
``detailed_placement`` of the place stage, of the clock tree stage and of the
timing ECO. The ECO reroutes every net afterwards, so the new groups are routed
with the rest.

Decision status bit
===================

The placement stage follows ``stat_word[28]`` back to its register and
``stat_word[29]`` back to its tie. It puts two groups at the register
(``spare_status_0`` and ``spare_status_1``) and chains ``spare_status_0_sdfhx1``
just ahead of ``status[28]`` on the same clock and scan enable. The buffer of
bit 29 (``_4400_``) takes its input from ``spare_status_0_tie_lo``, so its tied
input is a routed branch of the group's tie net, separate from bits 30 and 31.

.. list-table:: Placed decision (scratch run)
   :header-rows: 1
   :widths: 40 30 30

   * - Instance
     - Location (um)
     - Net
   * - ``status[28]$_SDFF_PP0_``
     - (126.25, 23.22)
     - ``SI`` from ``spare_status_0_sdfhx1_scan``
   * - ``spare_status_0_sdfhx1``
     - (128.20, 22.95)
     - ``CLK`` on ``clk``, ``D`` tied
   * - ``_4400_`` (bit 29 buffer)
     - (129.92, 23.49)
     - ``A`` on ``spare_status_0_tie_lo``
   * - ``_4399_`` (tie of bits 30, 31)
     - (129.55, 24.57)
     - ``_2276_``

In the rebuild's tree, ``spare_status_0_sdfhx1`` and ``status[28]`` share the
leaf ``clknet_leaf_17_clk_regs``. The respin can build the sticky bit from
``spare_status_0`` alone: a ``NOR2x1`` of the registered reset and the spare's
``QN``, an ``AO22x1`` that ORs it with the ``D`` of ``status[28]``, and the
``INVx1`` on ``QN`` to drive ``_4400_/A``. It reconnects ``_4400_/A`` by cutting
the tie net's branch above M1 and keeping the pin's ``VIA12``.

Lane guard nets
===============

The guard nets ``est_guard_i`` and ``est_guard_q`` had no load, so they had no
wire and no ``VIA12``. The placement stage now puts a group beside each
carry-in tie and connects its ``INVx1`` input to the guard net, in place of the
group's tie. The stub is the routed wire of the guard net from its driver to
``spare_guard_i_invx1/A`` (or ``_q``), with a ``VIA12`` at both pins.

.. list-table:: Placed lane (scratch run)
   :header-rows: 1
   :widths: 34 22 44

   * - Instance
     - Location (um)
     - Pin
   * - ``_12101_`` (driver)
     - (116.75, 72.90)
     - ``Y`` on ``est_guard_i``
   * - ``spare_guard_i_invx1``
     - (100.66, 81.54)
     - ``A`` on ``est_guard_i``
   * - ``u_round_tie_i``
     - (101.79, 81.54)
     - ``L`` on ``round_carry_i``
   * - ``_16565_``, ``_14397_``
     - (101.57, 82.08), (101.41, 82.08)
     - carry-in pins on ``round_carry_i``
   * - ``_12102_`` (driver)
     - (108.59, 98.28)
     - ``Y`` on ``est_guard_q``
   * - ``spare_guard_q_invx1``
     - (94.93, 88.83)
     - ``A`` on ``est_guard_q``
   * - ``u_round_tie_q``
     - (95.90, 89.10)
     - ``L`` on ``round_carry_q``
   * - ``_12143_``, ``_14316_``
     - (95.80, 88.56), (96.39, 88.56)
     - carry-in pins on ``round_carry_q``

The respin moves the carry-in pins from the tie net to the guard net. It keeps
the ``VIA12`` and M1 of every pin, cuts the tie net's wire above M1 and joins
the carry-in pins' vias to the stub within about 2 um on M2 and M3. The spare
inverter stays as a load on the guard net and can serve as the first half of
an inverter pair if the net needs a buffer.

Not run and open points
=======================

- No level was routed with this flow here, so ``equiv`` was not run on a final
  database of the new flow and no ``frozen`` check of either respin was run
  against a base with the provisions.
- ``equiv`` on the placed top did not start, because the rebuild had removed
  the lane's Liberty views that the top's configuration reads. The scan shift
  simulation of the placed top did not finish within 25 minutes.
- The top-up was run on copies of the old routed databases, not inside the
  clock tree stage or the ECO, and no timing was taken after it.
- A spare flop in a region of gated banks hangs on a free clock far away. At
  placement the next scan flop is up to 46 um away in the lane, 45 um in the
  decision and 149 um at the top, and the nearest free-clock flop up to 49, 45
  and 221 um. The top-up's flops take a leaf 19 to 138 um away on the old top,
  which lengthens that leaf and may raise the clock slew at the spare.
- The top-up adds a scan-enable load after the ECO's repair, which is not
  repaired again.
