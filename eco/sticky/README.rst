==========================
Decision sticky-bit respin
==========================

The respin turns status bit 29 of the decision into ``limit_sticky``, which is
set with bit 28 when a round ends at the iteration limit and is cleared only by
a core reset. The base decision keeps a spare group for it beside the status
register, and ``eco.py`` builds the flag from that group on the routed base.
No cell is added, moved or resized.

The flag takes four spares of ``spare_status_0``, and the group's NAND2 and
XOR2 are the loads that give the AO22 and inverter outputs a wire in the base.
The spare flop holds the flag itself, so its ``QN`` is the inverse and an
inverter drives the bit 29 buffer. The base flow already wires the group's own
links, so that every spare output that the respin uses has a routed wire and
its vias in the base. Only the flop's ``D`` stays tied in the base, because
the equivalence check leaves a spare flop undecided once its ``D`` depends on
its own state. The respin joins the group to the design at five pins.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Spare
     - Wired in the base
     - Joined in the respin
   * - ``spare_status_0_nor2x1``
     - ``B`` on the flop's ``QN``, ``Y`` on ``limit_sticky_hold``
     - ``A`` on a buffered copy of ``reset``
   * - ``spare_status_0_ao22x1``
     - ``A1`` and ``A2`` on ``limit_sticky_hold``, ``Y`` on
       ``limit_sticky_next``
     - ``B1`` and ``B2`` on the ``D`` net of ``status[28]``
   * - ``spare_status_0_sdfhx1``
     - ``D`` tied. ``CLK``, ``SE``, ``SI`` and ``QN`` on the leaf of
       ``status[28]`` and just ahead of it in the chain
     - ``D`` on ``limit_sticky_next``
   * - ``spare_status_0_invx1``
     - ``A`` on the flop's ``QN``, ``Y`` on ``limit_sticky``
     - nothing
   * - ``spare_status_0_nand2x1``
     - ``A`` on ``limit_sticky_next``
     - nothing
   * - ``spare_status_0_xor2x1``
     - ``A`` on ``limit_sticky``
     - nothing
   * - bit 29 buffer
     - ``A`` on the group's tie
     - ``A`` on ``limit_sticky``

The ``D`` net of ``status[28]`` carries ``~reset & last_limit``, so the flop
loads ``~reset & (limit_sticky | last_limit)``. Note that the nets called
``reset`` in the netlist are active high, while the register's own ``QN`` and
the buffers behind it carry the inverse.

Files
=====

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``ifd_decision.patch``
     - Unified diff against ``rtl/decision/ifd_decision.sv`` that adds the flag
   * - ``ifd_decision_tb.patch``
     - Unified diff against ``tb/ifd_decision_tb.sv`` that checks bit 29 and
       adds the ``sticky`` test
   * - ``ifd_top_tb.patch``
     - The same for the top bench, for the respin top
   * - ``eco.py``
     - The ECO on OpenROAD's database (``openroad -python``)
   * - ``final.py``
     - Extraction and timing of the respin at the slow and fast corners
   * - ``sticky.mk``
     - The make targets below

Running the respin
==================

Include ``eco/sticky/sticky.mk`` in the Makefile, or name it with a second
``-f``. Each target reads the routed base in ``build/ifd_decision`` and writes
to ``build/ifd_decision_sticky``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - What it does
   * - ``sticky-patch``
     - Copies and patches the RTL and the decision bench, then synthesizes the
       RTL with the decision's ORFS settings into ``1_synth.v``
   * - ``sticky-eco``
     - Runs ``eco.py`` and writes ``6_final.odb``, ``6_final.def`` and
       ``6_final.v``
   * - ``sticky-final``
     - Extracts ``6_final.spef`` and writes ``reports/final_metrics.txt``
   * - ``sticky-gds``
     - Streams ``6_final.gds`` with ``flow/gds.sh``
   * - ``sticky-views``
     - Writes the Liberty of three corners and the LEF, and copies the mode SDCs
   * - ``sticky-signoff``
     - Runs ``signoff run signoff/ifd_decision_sticky.toml`` and
       ``scripts/layer_compare.py`` against the base GDS, and fails if either
       fails

You can point the targets elsewhere with ``STICKY_BASE``, ``STICKY_BUILD``,
``STICKY_CONFIG`` and ``STICKY_SIGNOFF``. ``STICKY_THREADS`` defaults to the
decision's thread count of the Makefile, since the router's result depends on
it.

The ECO
=======

``eco.py`` opens the base as the flow's later stages do and takes these steps:

1. It finds the buffer of ``stat_word[29]``, the register ``status[28]`` and
   the spare group (``SPARE_GROUP``, by default ``spare_status_0``), and stops
   unless the group stands as the base flow wires it.
2. It checks the provisions of the base: the spare flop on the clock net of
   ``status[28]`` and chained just ahead of it, the buffer tied from the
   group's own tie net, and a wire on every signal net with more than one pin.
3. It takes the buffered copy of ``reset`` that comes nearest to the NOR2.
4. It starts an incremental global route, joins the NOR2 and the AO22 to the
   design, moves the bit 29 buffer to the flag, rips up the tie net and routes the changed nets
   with the global and the detailed router.
5. While the router runs, every pin of a changed net is held to the ``VIA12``
   that it had in the base on any of those nets (``eco/pin_access.py``). V1
   blockage covers the pin's M1 except a window around that via, so the
   router can place no other cut there. A pin that the cell also draws on M2,
   such as the spare ``XOR2x1``'s inputs, can be reached on that M2 without a
   via, so its base via and an M2 pad of minimum area are held as fixed
   special wiring of the pin's net while the router runs.
6. The router never checks that held wiring against other nets, so the script
   then chooses the M2 that each held via keeps. It tries, in order, the pad
   of minimum area and the base's own M2 run on the via's track, extended from
   the via to the left, to the right and both ways, and cut back to 31 nm (the
   M2 end-to-end spacing) from any spot that another net now holds on the
   track. Each try is laid on a scratch net of its own, the router's checker
   (``drt::check_drc``) runs once over all of them, and the via keeps the
   first pad that meets no other net.
7. It writes the database, DEF and netlist, and reports the spares used, every
   net whose pins or wires changed and the ``VIA12`` of every pin on those
   nets against the base.

The script exits with an error when a provision of the base is missing, when
a cell was added, removed, moved or resized, when more than 30 spare gates were
used, when the spare flop lost its clock, scan enable or scan input, when no pad
fits a held via, or when a pin of a changed net is not reached by its wire. Vias are only reported,
since the sign-off ``frozen`` check judges them.

Note that an incremental global route of the decision in the flow's ECO stage
once stopped on congestion (GRT-0232), so the script lets its route end with
congestion and leaves the rest to the detailed router. The detailed router
works over the whole partition, and the ECO takes about 11 minutes with three
threads.

What the base must provide
==========================

The base flow (``flow/spares.tcl``) places two spare groups beside the status
register, chains the first group's flop just ahead of ``status[28]`` on its
leaf, moves the bit 29 buffer onto that group's tie and wires the group's own
links as the table above shows. Each output that the respin uses therefore has
a routed wire and its ``VIA12`` in the base.
