====================
Lane rounding respin
====================

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Run
     - Commit
     - Command
   * - last trial (Tcl ECO)
     - 545218a
     - ``eco/rounding/run`` with ``eco.tcl``, then ``signoff run signoff/ifd_lane_rounding.toml``
   * - Python ECO, first trial
     - working tree on 0f2f554
     - ``openroad -python -exit -no_init -threads 3 eco/rounding/eco.py``, then
       ``signoff run ... --only frozen,rtl``
   * - second trial
     - working tree on 0f2f554
     - as above, with the tie stubs held as special wiring (``--only frozen``)
   * - third trial
     - working tree on 0f2f554
     - as above, without the guard seeds (``--only frozen,rtl``, ``design,bench``,
       ``frozen,placement,goals`` and ``routing,antenna,drc,lvs``)
   * - fourth trial
     - working tree on 0f2f554
     - as above, with the q tie's whole M2 segment (``--only frozen,rtl`` and ``routing``)

The last trial's figures are those of its ECO log and sign-off run, and of
``scripts/layer_compare.py`` on its GDS, read before its folder
(``build/eco/rounding``) was removed from the build area. Every new trial
started from copies of ``build/ifd_lane/6_final.odb``, ``.def``, ``.v``,
``.spef`` and ``.gds`` in a scratch folder, and wrote there. The ECO ran with
the environment that ``make rounding-eco`` sets, but not through make. The
patched RTL and ``1_synth.v`` came from ``make rounding-patch`` with
``ROUNDING_BUILD`` set to the scratch folder, and the sign-off runs used a copy
of ``signoff/ifd_lane_rounding.toml`` whose paths point there.

The change
==========

The respin moves the two carry-in pins of each scaling adder from the tie net
(``round_carry_i``, ``round_carry_q``) to the guard net (``est_guard_i``,
``est_guard_q``). Every trial used no spare gate, added, removed, moved or
resized no instance, and wrote the same netlist. The RTL change is now
``eco/rounding/ifd_lane.patch``, which make applies to a copy of the lane RTL,
in place of a second copy of ``ifd_lane.sv``.

Frozen M1
=========

The last trial failed ``frozen`` on 4 ``VIA12`` changes. The new ECO removed
one of the three causes and leaves two.

The tie vias were lost because the tie nets' wires were destroyed, and the
detailed router drops the wire of a net with one pin in any case. Once the
spot was free, the router also ran another net's M2 over it (the first trial
put back the via after routing and found M2 20 nm inside it). The ECO now cuts
each tie net to its pin ``VIA12`` and the base's M2 there, holds that stub as
special wiring while the router runs, and turns it back into an ordinary wire
afterwards. Both tie vias stayed in the second to fourth trials. In the second
and third trials the q stub was a 36 nm piece of the base's M2 segment, and
its new line end broke M2 corner spacing (third trial)::

   FAIL  routing      5 of 6 items passed, 476 s
         fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _00456_ and round_carry_q at 96.070 89.037 um

The fourth trial keeps the whole segment (96.021 to 96.165 um), which runs
over no carry-in pin, and ``routing`` passed.

The driver vias of ``_12101_/Y`` and ``_12102_/Y`` are new because the guard
nets have no wire in the base. Only the base can fix that, with a routed stub
on each guard net (``eco/rounding/README.rst`` says what it must hold).

The access via of ``_14316_/A`` moved from (96.417, 88.749) to
(96.417, 88.785) in every trial. The base reached that pin on M2 from
``_12143_/B``, and the router now reaches it from M3 and lands on another
access point of the same pin. The first two trials seeded each guard net with
the carry-in pins' base vias, and the router replaced the seed on this pin all
the same, so the seeds were taken out of the script. This change stays open.

``signoff run --only frozen,rtl``, fourth trial (the second and third gave the
same ``frozen`` line)::

   OPEN  frozen       7 of 8 items passed, 88 s
         fail layer/M1: 3 changes: est_guard_i (VIA12 new at 116.865 73.125), est_guard_q (VIA12 new at 96.417 88.785), round_carry_q (VIA12 gone from 96.417 88.749)
   PASS  rtl          7 of 7 items passed, 189 s

Note that the check prints one place for each net, and the new via on
``_12102_/Y`` (108.729, 98.469) is not among them, although the layer
comparison shows it. The ECO prints every tie and carry-in via that it kept or
lost::

   ECO: u_round_tie_i/L has its VIA12 at (101.925 82.035) again, nearest rerouted shape 137 nm
   ECO: u_round_tie_q/L has its VIA12 at (96.021 89.055) again, nearest rerouted shape 247 nm
   ECO: spare gates used 0 of at most 30: none
   ECO: _14316_/A lost its access via at (96.417 88.749)

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Last trial
     - First trial
     - Third trial
     - Fourth trial
   * - Spare gates used
     - 0
     - 0
     - 0
     - 0
   * - Instances added, removed, moved or resized
     - 0
     - 0
     - 0
     - 0
   * - Nets rerouted
     - 4
     - 4
     - 4
     - 4
   * - ``frozen`` layer/M1
     - 4 changes
     - 4 changes
     - 3 changes
     - 3 changes
   * - Tie vias kept
     - 0 of 2
     - 0 of 2
     - 2 of 2
     - 2 of 2
   * - Carry-in access vias kept
     - 3 of 4
     - 3 of 4
     - 3 of 4
     - 3 of 4
   * - ``rtl``
     - pass, 7 of 7
     - pass, 7 of 7
     - pass, 7 of 7
     - pass, 7 of 7
   * - ``routing``
     - pass
     - not run
     - fail, 1 corner spacing
     - pass
   * - Layer comparison, XOR polygons on M1 / V1
     - 2 / 6
     - 2 / 6
     - 1 / 4
     - 1 / 4
   * - Detailed router violations at the end
     - not read
     - 0
     - 0
     - 0

The ``rtl`` check proved every output, clock, reset and macro input equal to
the patched RTL, with 13 of 17,425 compare points (spare flops) left to 64
random runs of 20,000 cycles, as in the base lane.

On the third trial, ``design`` and ``bench`` passed every item but the stale
pending rows ``ifd_lane_rounding:design`` and ``ifd_lane_rounding:bench``
("nothing fails under the pending row"). The ten lane runs on the cases in
``tests/cases/lane_rounding`` each ended in ``BENCH PASS`` on the patched RTL.
``placement`` and the five goals passed (no cell added, removed, resized or
moved, and the outline of 17,833 um^2), and so did ``lvs`` (7 of 7 items) and
``drc`` (3 of 3, on 38 of the die's 187 windows). ``make rounding-final`` timed
the third trial at setup +39.0 ps, TNS 0 and hold +1.7 ps, the same as the
base.

Hold plan check
===============

The rounding change plans no hold insertion (``eco/rounding/hold_plan.json``
is empty). To see the check reject one, a plan with one insertion (two
``INVx1`` ahead of ``rst_n_pin$_DFF_P_/D``, the lane's reset pin register,
which is the first stage behind ``rst_n``) was given to ``eco/hold_check.py``
on the routed lane's netlist and SPEF::

   HOLD: dropped rst_n_pin$_DFF_P_/D (['INVx1_ASAP7_75t_R', 'INVx1_ASAP7_75t_R']), it meets hold in the sign-off timer: func/fast +11.0 ps, func/slow +50.6 ps, shift/fast +36.5 ps, shift/slow +90.1 ps
   HOLD: 0 kept, 1 dropped

Each figure comes from its own OpenSTA session on the flow's extracted SPEF.
The same figures came again after the script was changed to take each mode's
SDC from the level's name. A plan that names a pin missing from the netlist
(``no_such_flop/D``) stops the check with exit 1::

   HOLD: FAIL the planned endpoint no_such_flop/D is not in .../6_final.v

On the closure build
====================

The closure build's lane gives each guard net a routed stub to a spare
inverter beside its carry-in tie (record *Spares*). ``make rounding-views`` on
that lane and a whole ``signoff run signoff/ifd_lane_rounding.toml -j 3
--record`` end OPEN on ``frozen`` alone::

   OPEN  frozen       7 of 8 items passed, 103 s
           fail layer/M1: 2 changes: est_guard_q (VIA12 new at 96.705 88.605), round_carry_q (VIA12 gone from 96.705 88.785)
   SIGNOFF OPEN ifd_lane_rounding (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Fourth trial, first full build's lane
     - Closure build's lane
   * - ``frozen``, M1 changes
     - 3
     - 2
   * - bench, coverage, mutants, gate-level simulation, power, static drop
     - bench only
     - pass
   * - ``rtl``, ``equiv``, timing, DRC, LVS
     - ``rtl`` pass
     - pass

The two changes left are the router's: it lands a new via on ``est_guard_q``
and takes another access point on ``round_carry_q``'s carry-in pin. The list
below names what the trials before the closure build left unrun.

Not run or not checked
======================

- No whole sign-off run was made. Coverage, mutants, gate simulation, equiv,
  structure, crossings, timing, power and IR of the respin were not run, and
  DRC and LVS ran on the third trial only.
- The bench cases in ``tests/cases/lane_rounding`` were generated in the
  working tree by ``model/gen_respin_cases.py`` and were not committed when
  the bench ran. Whether the base RTL fails on them was not tried.
- No planned insertion was kept, so no ECO has routed one. The function that
  applies one with a pair of spare inverters ran once in a session of its own
  on the base, ahead of ``rst_n_pin$_DFF_P_/D``, and gave the expected
  connections (``spare_9_5_invx1`` then ``spare_9_4_invx1``). It first aborted
  OpenROAD, because odb refuses to disconnect a pin of a dont_touch spare, and
  it now lifts dont_touch for the rewiring.
- The ECO's handling of a guard stub from the base is untried, since no base
  has one.
- ``make rounding-eco`` itself was not run, and neither was
  ``rounding-signoff``. ``rounding-patch`` ran through make, and so did
  ``rounding-final``, ``rounding-gds`` and ``rounding-views`` on the first and
  third trials' databases (make's ``-o`` kept the ECO from running again).


Release build
=============

The respin ran again on the release build's lane through ``make
rounding-views`` and ``make signoff-ifd_lane_rounding`` (three cores). The
ECO took 687 s with four threads and planned no hold insertion. The whole
run ends OPEN on ``frozen`` alone::

   fail layer/M1: 2 changes: est_guard_q (VIA12 new at 96.147 88.713), round_carry_q (VIA12 gone from 96.165 88.749)
   SIGNOFF OPEN ifd_lane_rounding (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

``scripts/layer_compare.py`` against the base GDS shows the same spot as 3
XOR polygons on M1 and 4 on V1, all within 0.6 um of (96.4 88.7). The two
changes are the router's choice of access point on the guard and carry-in
pins, as in the closure build; the record of the decision's respin, section
*Release build*, shows that ``detailed_route -no_pin_access`` does not hold
the base's choice either.

Clean build
===========

The respin ran again on the clean build's lane (``make rounding-views``
inside ``make signoff``). The ECO used no spare gate and rerouted the same 4
nets, and the whole run is OPEN on ``frozen`` alone::

   fail layer/M1: 2 changes: est_guard_q (VIA12 new at 96.417 88.605), round_carry_q (VIA12 gone from 96.417 88.749)

The ECO log shows the cause: ``_14316_/A``, which moves from the carry net to
the guard net, lost its access via at (96.417 88.749), and the guard net's new via stands at the
same x, 144 nm lower. The layer comparison shows the
same 2 polygons on V1 and none on M1.

Pin access held to the base
===========================

The carry-in pin that moves from the tie net to the guard net gets a new via
wherever the router reaches it first. ``eco.py`` now covers the M1 of every
pin of both guard nets with V1 blockage, except a window around the
``VIA12`` that the pin had in the base on the guard or the tie net, and
removes the blockage after the detailed route (``eco/pin_access.py``, commit
06d3024). The window reaches 27 nm from the via's centre, half the 18 nm cut
and the 18 nm cut spacing, so the base's cut is the only legal one there.

The ECO ran with three threads on a copy of the second clean build's lane,
outside make. The detailed router ended at 0 violations (17 after its first
pass), 4 nets were rerouted and no spare was used. Every pin kept its base
via::

   ECO: _14397_/A held to its base via at (101.439 82.197), 5 V1 blockages
   ECO: _14397_/A keeps its access via at (101.439 82.197)
   ECO: _14316_/A keeps its access via at (96.417 88.713)

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ECO on the second clean build's lane
     - ``frozen`` layer/M1
     - XOR through M1
   * - before (the second clean build's own respin)
     - 2 changes
     - 2 polygons on M1, 4 on V1
   * - V1 windows
     - 0 changes
     - none

``signoff run signoff/ifd_lane_rounding.toml --only frozen`` on the streamed
database passed every item, and ``scripts/layer_compare.py`` found no
difference on any layer through M1. The pending row was then removed. None
of the guard nets' pins is drawn on M2 in the cell library, so the via hold
added for the decision's XOR2 (cb8fa52) holds nothing here. Timing, the bench
and the rest of the sign-off were not run on the trial. The next clean build
judges them.

Bench at the rounding point
===========================

The respin's function checks (``signoff run signoff/ifd_lane_rounding.toml
--only design,bench,coverage,mutants -j 2``, on the patched RTL in a scratch
build folder) passed at bc8b8f6 but left one mutant alive that the base's
run kills::

   note: survivor 20 (all): rtl/lane/ifd_lane_carry_save.sv:34: u_estimate.u_tree_q.g_level.g_group[0].row_a[3] stuck at 1 in 'row_a ^ row_b', in the logic of u_estimate.u_tree_q.g_level.u_next.g_level.g_group[0].row_a (Yosys's $xor, pin A, bit 3 of 34)

The first row of the tree is the window itself (bit 0 of the 9-pilot scale
3641 is 1, bits 1 and 2 are 0), so the mutant adds 8 to the product wherever
bit 3 of the window is 0. The base case ``estimate_carry`` puts the products
in 0xFFF8 to 0xFFFF modulo 2^16, where the truncated estimate moves by one;
with rounding, the guard bit falls from 1 to 0 at the same time, and the
rounded estimate stays. A first respin case with products in 0x7FF8 to 0x7FFF
found only windows of -9 to -63, whose estimates of -1 to -4 change the
estimate power ((h_i^2 + h_q^2) >> 8) by nothing, and the mutant lived. The case
``estimate_round`` takes windows of 65,473 to 131,135 in magnitude instead,
found through the inverse of 3641 modulo 2^16, with each group of three RBs
summing to one of them. With it (12 bench runs, the specification's most) the
mutant is killed; the four survivors left are the base's, each explained in
the cases' notes.
