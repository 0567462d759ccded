==========================
Decision sticky-bit respin
==========================

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Run
     - Base
     - Command
   * - trials 1 to 3
     - previous decision, which has no status provision
     - ``openroad -python -exit -no_init -threads 3 eco/sticky/eco.py`` with
       ``SPARE_GROUP=spare_10_0``, into a scratch folder
   * - respin A
     - rebuilt decision as its final stage first wrote it, before a79e51b
     - ``make -f Makefile -f eco/sticky/sticky.mk sticky-eco STICKY_THREADS=3``,
       then ``signoff run signoff/ifd_decision_sticky.toml`` with
       ``--only frozen,rtl,equiv`` and ``--only design,bench``
   * - respin B
     - the same after the final stage of a79e51b, with two threshold-voltage
       swaps, which left three nets without wire
     - ``make ... sticky-gds STICKY_THREADS=3``, then ``--only frozen,rtl,equiv``
   * - respin C
     - the same after the final stage of 68e7f8c, with the swaps and every net
       routed
     - ``make ... sticky-gds STICKY_THREADS=3``, then ``--only frozen,rtl,equiv``
       and ``scripts/layer_compare.py`` against the base GDS

Every run used the scripts of ``eco/sticky`` in the working tree, on a53626a
and later commits, none of which changed a flow file that the ECO reads. The
respins wrote ``build/ifd_decision_sticky``, and the sign-off runs wrote to a
scratch folder. The base in ``build/ifd_decision`` was written again twice
while these runs went on, so each respin holds only against its own base.
Respin C is the one in ``build/ifd_decision_sticky``, and its base was
unchanged from the start of its ECO to the end of its sign-off run.

The change
==========

The respin builds ``limit_sticky`` from the spare group ``spare_status_0``
beside the status register. The spare flop holds the flag and loads
``~reset & (limit_sticky | last_limit)``. The ``D`` net of ``status[28]``
(``_0547_``, ``~reset & last_limit``) gives the second term, and a NOR2 of
``reset`` and the flop's ``QN`` the first. The inverter on ``QN`` drives
``_4400_/A``, the buffer of ``stat_word[29]``. This matches the RTL patch, in
which ``reset`` clears the flag and ``last_limit`` sets it.

The names of the base were confirmed in the routed database. The flop and
``status[28]`` share ``clknet_leaf_17_clk_regs``, the flop's ``QN``
(``spare_status_0_sdfhx1_scan``) is the scan input of ``status[28]``, and
``_4400_/A`` is on ``spare_status_0_tie_lo``. The nets named ``reset`` are
active high. The register's ``QN`` (``_0004_``) and the buffers behind it carry
the inverse, so the ECO takes ``net7555``, a buffered copy of ``reset`` that
comes within 3.3 um of the NOR2.

The trials on the previous decision used ``spare_10_0``, which sits on another
leaf and chain, so each of them ended in the script's expected failures::

   ECO: FAIL spare_10_0_sdfhx1 is on clknet_leaf_16_clk_regs, not on the leaf of status\[28\]$_SDFF_PP0_
   ECO: FAIL spare_10_0_sdfhx1 is not chained directly ahead of status\[28\]$_SDFF_PP0_
   ECO: FAIL _4400_/A is on _2276_, not on a branch of spare_10_0_tie_lo

The first trial stopped in its report on a wrong use of the pin geometry
call, and the second falsely reported pins as open where the router reached
them on M2, since the scan flops' pins hold M2 shapes. Both were fixed. The
third trial put the base's pin vias back on the new nets and the tie as
seeds before routing, and the router placed every via exactly where it did
without them, so the seeds were taken out. On the first trial's database,
``rtl`` passed and ``equiv`` proved the sticky flop, and left 62 spare flops of
the old flow undecided.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Respin A
     - Respin B
     - Respin C
   * - Spare gates used (at most 30)
     - 4
     - 4
     - 4
   * - Instances added, removed, moved or resized
     - none
     - none
     - none
   * - Nets with changed pins
     - 7
     - 7
     - 7
   * - Nets rerouted
     - 7
     - 10
     - 7
   * - ``VIA12`` new and gone, from the ECO
     - 12 and 9
     - 40 and 9
     - 12 and 9
   * - Detailed router violations, first pass and end
     - 32 and 0
     - 48 and 0
     - 32 and 0
   * - ``frozen`` layer/M1
     - 7 changes
     - 10 changes
     - 7 changes
   * - ``rtl``
     - pass, 6 of 6
     - pass, 6 of 6
     - pass, 6 of 6
   * - ``equiv``
     - pass but the pending row
     - pass but the pending row
     - pass but the pending row
   * - Setup, TNS and hold, extracted
     - -15.6, -112.7 and +13.5 ps
     - +6.4, 0 and +13.5 ps
     - +6.4, 0 and +13.5 ps

The four spares are ``spare_status_0_sdfhx1``, ``_nor2x1``, ``_ao22x1`` and
``_invx1``. The seven changed nets are ``spare_status_0_tie_lo``, ``net7555``,
``spare_status_0_sdfhx1_scan``, ``_0547_`` and the new ``limit_sticky_hold``,
``limit_sticky_next`` and ``limit_sticky``. In every run the other seven items
of ``frozen`` passed (ports, clock tree, placement, base layers, pins, pin
order and outline), ``check_antennas`` found no violation and the script
ended in ``ECO: PASS``.

Respin B routed three nets of its base that had no wire (``net10136``,
``net11514``, ``net11515``, the nets of ``clone11516`` and ``clone11517``,
which that final stage had swapped), and ``frozen`` counted them. Note that
the base was written again while B's sign-off ran, so B's ``frozen`` figure
may have read either base. The script
now fails on a base with a multi-pin signal net that has no wire. A separate
session with the same test found those three nets in base B and none in the
previous decision, in base C or in respin B. Respin A matched the timing of
its base before the swaps (``Final: extracted setup -15.6 ps, hold 13.5 ps``),
and respin C its base's setup +6.2 ps and hold +13.5 ps within 0.2 ps, so the
ECO moved no critical path. The new paths meet timing with room at both
corners in respins B and C, the least slack being 169.4 ps of setup into
``stat_word[29]`` (slow) and 58.4 ps of hold on the flop's own loop (fast).

Respin C's pin vias are those of respin A, line for line in the ECO's log. The
layer comparison of its GDS with the base's finds every layer below M1 and
every implant equal, and differences on M1 and V1 only::

   layer_compare: fail layer 19/0 (M1): different, 8 XOR polygons
   layer_compare: fail layer 21/0 (V1): different, 21 XOR polygons

Frozen M1
=========

The ``frozen`` check fails on its M1 layer, with the same changes in respins A
and C. In respin A::

   FAIL  frozen       7 of 8 items passed, 72 s
         fail layer/M1: 7 changes: _0547_ (VIA12 new at 126.225 23.805), limit_sticky (VIA12 new at 128.277 24.381), limit_sticky_hold (VIA12 new at 126.153 23.265), limit_sticky_next (VIA12 new at 128.385 22.869), net7555 (VIA12 new at 114.723 22.797) and 2 more

The check names one place for each net. By the ECO's own comparison, the
nets with an M1 change are exactly the changed nets. Three of the new vias are
on the outputs of the NOR2, the AO22 and the inverter, which carry no wire in
the base, so the respin cannot avoid them::

   ECO: spare_status_0_nor2x1/Y on limit_sticky_hold: new VIA12 at (126.153 23.265), none in the base

The other nine new vias replace base vias on other access points of the same
pins, 36 to 180 nm away. Six of those pins are spare inputs that changed nets
(``A1``, ``A2`` and ``B1`` of the AO22, ``B`` of the NOR2, ``A`` of the
inverter and the flop's ``QN``), and three are pins of base cells on the nets
that gained a load (``_4362_/A`` and ``_4176_/A`` on ``net7555``,
``_4366_/Y`` on ``_0547_``)::

   ECO: _4176_/A on net7555: VIA12 moved from (125.145 20.637) to (125.145 20.673)

The tie's pin, the unused spares' inputs on the tie, ``B2`` of the AO22,
``A`` of the NOR2 and ``_4400_/A`` keep their vias. The output vias can only
go away with a routed stub on each spare output that the respin uses, made by
the base flow. The moved access vias come from the detailed router, which
reroutes a net whose pins changed and picks its access points again. Neither
keeping the wires of the nets that gain a load nor seeding the base vias held
them.

Equivalence
===========

``rtl`` proved every output and every one of 2877 registers equal to the
patched RTL, with no compare point left to random runs. ``equiv`` proved 119
outputs and 2868 registers equal to the patched RTL's synthesis, the sticky
flop among them, and failed only on the pending list (respin A, and the same
in B and C)::

   FAIL  equiv        6 of 7 items passed, 62 s
         fail pending/*: nothing fails under the pending row ifd_*:equiv: remove the row

The row ``ifd_*:equiv`` in ``signoff/pending`` covered every configuration
whose name starts with ``ifd_``, and the respin's spare flops all hang on free
clocks and are proved. The row has since left the working tree's pending
list, so this item should pass on the next run, which was not made. Both checks compared the
functional mode only (``scan_en`` and ``test_mode`` held at 0).

Bench
=====

The patched decision bench ran the eleven base runs and ``limit_passing`` with
``+test=sticky``, and each ended in ``BENCH PASS`` (``design`` 14 of 14,
``bench`` 15 of 15). The sticky run shows the flag set with bit 28 and cleared
by the core reset::

   cycle 1580: status bit 29 set, in the same cycle as bit 28 and round count 1
   cycle 7330: bit 29 still set after later rounds that ended below the limit, core reset asserted
   cycle 7594: status bit 29 cleared by the core reset

With the run ``limit_passing +test=reset +reset_at=report`` as well, the
design had 13 runs and failed ``design`` (``bench/runs: 13 runs (at most 12)``),
although all 13 passed. That run now stands under ``[[extra_bench]]``, which
coverage and mutants use but the ``bench`` check and a release do not.

On the closure build, whole run
===============================

``make sticky-views`` with the decision's four threads and a whole
``signoff run signoff/ifd_decision_sticky.toml -j 3 --record`` end OPEN on
``frozen`` and on the clock slew that the respin keeps from its base::

   OPEN  frozen       7 of 8 items passed, 84 s
   OPEN  clocks       8 of 10 items passed, 336 s
   SIGNOFF OPEN ifd_decision_sticky (not signed off): 27 passed; open: frozen, clocks; not applicable: antenna, rebuilt, levels, faults, record

Bench, coverage, mutants, gate-level simulation, ``rtl``, ``equiv``, timing,
power, static drop, DRC and LVS pass. The list below names what the earlier
partial runs left out.

Not run or not checked
======================

- Of the sign-off, only ``frozen``, ``rtl``, ``equiv``, ``design`` and
  ``bench`` ran. Coverage, mutants, gate simulation, structure, crossings,
  placement, routing, antenna, DRC, LVS, timing, power, IR and the goals were
  not run. The layer comparison ran on respin C only.
- The ECO ran with three threads, while the make rules default to the
  decision's four, and the router's result depends on the count. Respin A was
  run twice and gave the same DEF and netlist both times.
- ``sticky-views`` was not run, so the respin has no Liberty or LEF, and
  ``sticky-signoff`` was not run as a whole.
- The script's checks of the base's provisions were seen to fail on the
  previous decision, and its test for unrouted nets found base B's three nets
  in a separate session. Its checks of the spare limit, of a changed cell, of
  the flop's scan and clock pins and of an open pin were not seen to fail on a
  bad input. The bench ran on respin A's patched copies, which make wrote
  again unchanged for B and C.
- The change was not simulated at gate level and not run in the top, and
  neither top SDC was changed to time ``stat_word[29]``.
- ``eco/sticky/ifd_top_tb.patch`` no longer applies to ``tb/ifd_top_tb.sv``
  (its fourth hunk fails), so the respin top's bench cannot be built from it
  yet. The decision's patches apply.
- No hold insertion was planned for this respin, so the hold plan check of
  the rounding ECO was not used.

Release build
=============

The release build wires the status group in the base (``flow/spares.tcl``),
so that each spare output that the respin uses has a routed wire and its
``VIA12`` before the respin. The first decision of the build (27efbea) also
put the AO22 output on the flop's ``D``. The respin on that base
(``make sticky-views``, four threads) then landed no via on a spare output,
but the router still took other access points on the rerouted nets::

   ECO: net net7555 rerouted, 152 shapes before, 180 after, M1 and VIA12 changes 7
   ECO: net spare_status_0_tie_lo rerouted, 47 shapes before, 20 after, M1 and VIA12 changes 8
   ECO: spare_status_0_nor2x1/A on net7555: VIA12 moved from (125.973 23.409) to (125.973 23.265)
   ECO: _4400_/A on limit_sticky: keeps its VIA12
   ECO: VIA12 anywhere: 9 new, 9 gone

The same ECO with ``detailed_route -no_pin_access``, run once into a scratch
folder with two threads, gave the same nine moved vias, shape for shape. The
router chooses among a pin's access points as it routes, whatever the
database holds from the base.

That base also failed the decision's own sign-off on ``equiv``::

   error registers: 1 of 2868 registers' next states are undecided: spare_status_0_sdfhx1

A spare flop whose ``D`` depends on its own state is undecided, where a tied
one passes, so the flop's ``D`` stays tied in the base from cd54f0b on, with
the group's NAND2 as the load of the AO22 output. The respin moves the ``D``
pin as well.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Attempt on the M1 changes
     - Spare outputs with a new via
     - Access vias moved
   * - closure build, no wiring in the base
     - 3
     - 9
   * - release build, group wired in the base
     - 0
     - 9
   * - the same with ``-no_pin_access``
     - 0
     - 9

Clean build
===========

The respin ran again on the clean build's decision (``make sticky-views``).
The status group was wired in the base as in the release build, and the
whole run is OPEN on ``frozen`` alone, since the decision's clock slew now
passes::

   fail layer/M1: 3 changes: limit_sticky (VIA12 new at 127.089 22.995), net7555 (VIA12 new at 113.841 23.535), spare_status_0_tie_lo (VIA12 gone from 125.973 23.409)

The ECO log counts 4 ``VIA12`` new and 5 gone anywhere, each an access point
that the router took again on a pin of a rerouted net (for example
``place7555/Y`` from (113.877 23.535) to (113.841 23.535)). The layer
comparison shows 4 polygons on M1 and 9 on V1.

Pin access held to the base
===========================

Each via change above is the router's choice of access point on a pin of a
rerouted net. Two fixes went into ``eco/pin_access.py`` and ``eco.py`` (commits
06d3024 and cb8fa52), and each was run with three threads on a copy of the
second clean build's decision (``build/ifd_decision`` of that build), outside
make:

1. V1 blockage over the M1 of every pin of the five changed nets, with a window
   around the pin's base ``VIA12`` on any of them, removed after the route.
   The window reaches 27 nm from the via's centre (half the 18 nm cut and the
   18 nm cut spacing of the technology LEF), so the base's cut is the only
   legal one on the pin.
2. On a pin that the cell also draws on M2 (``XOR2x1`` has M2 on both inputs,
   ``SDFHx1`` on ``D``), the base via and an M2 pad of minimum area held as
   fixed special wiring of the pin's net while the router runs, and added to
   the net's wire afterwards.

A third attempt closed the M2 of such pins as well (V2 blockage over the
pin's M2 and M2 blockage past its ends). It left 2 shorts against the
blockage after 48 iterations of the detailed router (one on M2 with
``spare_status_1_tie_lo``) and rerouted 101 nets, so it was dropped.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ECO on the second clean build's decision
     - VIA12 new (ECO log)
     - VIA12 gone (ECO log)
     - nets rerouted
   * - before (the second clean build's own respin)
     - 7
     - 9
     - 5
   * - V1 windows
     - 0
     - 2
     - 5
   * - V1 windows and the M2 pins' vias held
     - 0
     - 0
     - 5

With both fixes the detailed router ended at 0 violations (55, 4, 0 over its
iterations) and the ECO log reads::

   ECO: spare_status_0_xor2x1/B draws M2, so its base via is held on spare_status_0_tie_lo at (127.629 23.103) with M2 (127610, 23094, 127648, 23112)
   ECO: spare_status_0_xor2x1/A draws M2, so its base via is held on limit_sticky at (127.089 23.175) with M2 (127070, 23166, 127108, 23184)
   ECO: VIA12 anywhere: 0 new, 0 gone

The ``frozen`` check had counted 5 of the 16 before (one place a net). The two vias that were gone in the first attempt are those on the XOR2, which
the router had reached on its M2. The database was streamed with
``flow/gds.sh``, and ``signoff run signoff/ifd_decision_sticky.toml --only
frozen`` passed every item of ``frozen``, ``layer/M1`` included (0 changes,
nets_rerouted 5). Its only failure was the pending row, under which nothing
failed any more. ``scripts/layer_compare.py`` against the base GDS found no
difference on any layer through M1. The pending row was then removed.

Not run on that trial: timing, the bench and the rest of the sign-off. The
next clean build judges them.

Pads chosen after the route
===========================

A clean ``make signoff`` of ebccc59 on two other machines failed the respin
on one marker, which the routing and DRC checks both reported::

   ifd_decision_sticky:routing:rules/Corner_Spacing/M2: 1 in build/signoff/ifd_decision_sticky/routing/violations.txt: net7705 and spare_status_0_tie_lo at 127.177 23.085 um
   ifd_decision_sticky:drc:rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (127.18, 23.09) in ifd_decision; stock blocks have none

The spot is the held ``VIA12`` of ``spare_status_0_xor2x1/B``. The ECO held
it with a pad of 38 nm (127.178 to 127.216 um) as special wiring, and
``keep_vias`` added the pad to the tie net's wire after the route. The base
ran that net's M2 continuously from 127.044 to 127.962 um on the track, and
the detailed router never checks held wiring against other nets. The pad's end
therefore sat above a neighbour's line end that the base had covered.

The first ``make signoff`` here, from an empty build folder at e1aac15 (the
flow inputs of ebccc59), built a decision in which ``net7705`` lies 0.3 um
from the spot, and the respin passed (``SIGNOFF PASS ifd_decision_sticky``).
To see the failure on this machine, a probe net with one M2 wire on the track
below, ending at 127.176 um, was added to a copy of this build's base. The
router's checker (``drt::check_drc`` over a 7 x 9 um box) finds nothing on
the base with the probe, and one marker on the respin, with the reported box::

   violation type: Corner Spacing
   	srcs: net:spare_status_0_tie_lo net:probe_net
   	bbox = (127.1760, 23.0760) - (127.1780, 23.0940) on Layer M2

A first fix held the base's whole run on the track, cut 31 nm short of the
``_0547_`` vias of the AO22 (127.039 to 127.854 um). The router laid
``_0547_`` across the held run, since it does not see it, and the checker
found a short from 127.687 to 127.854 um. That fix was dropped before it
landed.

The fix (43ab7fd) keeps the minimum pad while the router runs and chooses the
pad afterwards. Each candidate (the minimum pad, then the base run to the
left, to the right and both ways) is laid with its via on a scratch net of
its own, the checker runs once over all of them, and the via keeps the first
that meets no other net. The checker keeps the design that it read at its
first call in a session (a probe removed between two calls still showed its
marker), so it runs once. The ECO fails when no candidate fits.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - ECO (6 threads, scratch folder)
     - Pad kept at ``spare_status_0_xor2x1/B``
     - Markers in the 7 x 9 um box
   * - this build's base, ebccc59's ECO
     - 127.178 to 127.216 um
     - none
   * - the same base with the probe, ebccc59's ECO
     - 127.178 to 127.216 um
     - 1, corner spacing with ``probe_net``
   * - this build's base, 43ab7fd's ECO
     - 127.178 to 127.216 um (no candidate rejected)
     - none
   * - the same base with the probe, 43ab7fd's ECO
     - 127.039 to 127.211 um (the minimum pad rejected for the corner spacing)
     - none

In every run the router ended at 0 violations, 5 nets were rerouted, and no
``VIA12`` was new or gone. The router placed the held via of ``spare_status_0_xor2x1/A``
itself in every run, so no pad is added there.
The probe is a test input of these runs only and is not kept.

Not checked: the choice rests on the router's checker, not on the DRC deck,
and markers between a try and its own net are set aside. A notch between a pad
and its own net's wire, which the deck reads as two M2 shapes, would be seen
only by the sign-off's DRC. The lane's rounding respin uses the same code but
holds no pin that draws M2.
