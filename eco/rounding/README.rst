====================
Lane rounding respin
====================

The respin rounds the lane's channel estimate half up instead of truncating
it. In the base lane, the carry-in of each scaling adder is driven by a tie
cell (``u_round_tie_i``, ``u_round_tie_q``) and the guard bits are kept as the
nets ``est_guard_i`` and ``est_guard_q``. The respin moves every carry-in pin
from its tie net to the guard net. No cell is added, moved or resized, and the
tie cells stay in place with their pin vias.

The base lane's RTL and scripts are not changed, so ``make`` still rebuilds the
base. The respin's RTL is the lane's RTL with ``ifd_lane.patch`` applied, and
its layout is made by ``eco.py`` on the routed base.

Files
=====

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``ifd_lane.patch``
     - Unified diff against ``rtl/lane/ifd_lane.sv`` that replaces the two tie
       cells by the guard bits. Make applies it with ``patch -p1`` to a copy of
       ``rtl/common`` and ``rtl/lane`` in ``build/ifd_lane_rounding/rtl``.
   * - ``eco.py``
     - The ECO on OpenROAD's database (``openroad -python``)
   * - ``final.py``
     - Extraction and timing of the respin at the slow and fast corners
   * - ``hold_plan.json``
     - Hold insertions planned for this respin, checked by ``eco/hold_check.py``
       before any is applied. The rounding change plans none.
   * - ``ifd_lane_rounding.json``
     - The respin's design for sign-off: the patched RTL and the lane bench on
       the cases in ``tests/cases/lane_rounding``
   * - ``run``
     - Runs ``make rounding-views``

Running the respin
==================

The targets are in ``eco/eco.mk``. Each one reads the routed base in
``build/ifd_lane`` and writes to ``build/ifd_lane_rounding``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - What it does
   * - ``rounding-patch``
     - Copies and patches the RTL, then synthesizes it with the lane's ORFS
       settings into ``1_synth.v``
   * - ``rounding-eco``
     - Runs ``eco.py`` and writes ``6_final.odb``, ``6_final.def`` and
       ``6_final.v``
   * - ``rounding-final``
     - Extracts ``6_final.spef`` and writes ``reports/final_metrics.txt``
   * - ``rounding-gds``
     - Streams ``6_final.gds`` with ``flow/gds.sh``
   * - ``rounding-views``
     - Writes the Liberty of three corners and the LEF with ``flow/views.tcl``,
       and copies the mode SDCs
   * - ``rounding-signoff``
     - Runs ``signoff run signoff/ifd_lane_rounding.toml`` and
       ``scripts/layer_compare.py`` against the base GDS. It fails if either
       fails.

You can point the targets at another routed base or output folder with
``ROUNDING_BASE`` and ``ROUNDING_BUILD``. The base folder must hold
``6_final.odb``, ``6_final.def``, ``6_final.v`` and ``6_final.spef`` of one
run, because the ECO reads the tie vias from the DEF and the hold check times
the netlist on the SPEF.

The ECO
=======

``eco.py`` opens the base as the flow's later stages do (``flow/setup_corners.tcl``)
and takes these steps:

1. It checks the hold plan with the sign-off timer (below).
2. It finds each tie cell, the carry-in pins on its net and the guard net, and
   reads from the base DEF the ``VIA12`` on each tie pin and on each carry-in
   pin.
3. It starts an incremental global route, applies the hold insertions that the
   check kept and moves every carry-in pin to the guard net.
4. It cuts each tie net back to its pin ``VIA12`` and a piece of the base's M2
   that meets M2's minimum area, and holds that stub as special wiring while
   ``global_route -end_incremental`` and ``detailed_route`` run. The detailed
   router drops the wire of a net with one pin, and without the hold it routes
   other nets over the freed spot. The stub then becomes an ordinary wire
   again.
5. It covers the M1 of every pin on the guard nets with V1 blockage, except a
   window around the ``VIA12`` that the pin had in the base on either net
   (``eco/pin_access.py``), and removes the blockage once the detailed route
   has run. The window reaches one cut width and one cut spacing from the
   via's centre, so the base's cut is the only one that the router can place
   on the pin. A pin that its cell also draws on M2 keeps its base via and an
   M2 pad chosen after the route, as the sticky-bit respin's README describes.
   No guard-net pin of this lane draws M2.
6. It writes the database, DEF and netlist, and reports the spare gates used,
   every instance that changed, every net whose wires changed and whether each
   tie pin and carry-in pin kept its ``VIA12``.

The script exits with an error when more than 30 spare gates were used, when a
spare flop left its clock leaf, when a rerouted shape came closer to a tie
stub than M2's minimum spacing, or when no pad fits a held via. Vias and placement are only reported, since
the sign-off ``frozen`` check judges them. The odb Python API cannot decode a
wire's patch rectangles, so the tie vias and M2 patches are read from the DEF
that the flow writes beside the database.

Note that ``detailed_route`` works over the whole lane however small the
change, so the ECO takes about 20 minutes with three threads.

Hold insertions
===============

A hold insertion is written in ``hold_plan.json`` as an endpoint pin and the
cells to put ahead of it::

    [{"endpoint": "u_estimate/...$_DFF_P_/D", "cells": ["INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R"],
      "reason": "..."}]

Before anything is applied, ``eco/hold_check.py`` times every planned endpoint
in OpenSTA on the base netlist and SPEF, in the ``func`` and ``shift`` modes at
the slow and fast corners, one session each. An insertion whose endpoint meets
hold in every session, or has no hold path, is dropped and logged with its
slacks. The others are applied as a pair of free spare inverters, the two
nearest to the endpoint. The check is needed because a hold-fix planner has
been seen to report hold failures that OpenSTA and sign-off do not
("vyges loom hold-fix CLI reference", section *Provenance limitations*). You
can run the check alone::

    python3 eco/hold_check.py --plan eco/rounding/hold_plan.json --netlist build/ifd_lane/6_final.v \
      --spef build/ifd_lane/6_final.spef --work build/ifd_lane_rounding/hold_check

What the base must provide
==========================

The current base has no wire on ``est_guard_i`` and ``est_guard_q``, because
nothing loads them. The respin must therefore land a new ``VIA12`` on each
guard driver's output pin, and the ``frozen`` check counts each as an M1
change. The base flow must give each guard net a routed stub that holds the
driver pin's ``VIA12`` (M1 to M2) and enough M2 to meet its minimum area,
written with the base's detailed route so that it is in the base DEF and GDS.
The respin then adds wires on M2 and above only. ``eco.py`` does not destroy
such a stub, and it prints a line for each guard net that has no wire in the
base. Whether the router keeps the stub has not been tried, since no base has
one yet.

Without the V1 blockage the router reached ``_14316_/A`` from M3 and landed on
(96.417, 88.785), where the base's tie wire used (96.417, 88.749), and in the
second clean build ``_14397_/A`` moved from (101.439, 82.197) to
(101.457, 82.125). Each such move is a change on M1 and V1. With the blockage
every pin of both guard nets keeps its base via (runs/respin_rounding.rst,
section *Pin access held to the base*).
