===========
Respin top
===========

The respin top is the routed top of the base build with the respun partitions
placed in it: the lanes with the rounding change and the decision with the
sticky bit. Both partitions keep their outline, pins and placement, so the top
itself is not touched. Its database is a copy of ``build/ifd_top/6_final.odb``,
and its GDS is streamed from the base top's DEF as the base flow streams it,
with the respun partitions' GDS in place of the base partitions'.

What differs from the base top is the RTL, the bench, the cases, the
constraints and the partition views that sign-off reads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Respin top
   * - RTL
     - ``rtl/common``, ``lane``, ``decision`` and ``top`` copied to
       ``build/ifd_top_respin/rtl``, with ``eco/rounding/ifd_lane.patch`` and
       ``eco/sticky/ifd_decision.patch`` applied
   * - Bench
     - ``tb/ifd_top_tb.sv`` with ``eco/sticky/ifd_top_tb.patch``, which
       checks status bit 29 in every run and adds the ``sticky`` test
   * - Cases
     - ``tests/cases/top_respin``, written by ``model/gen_respin_cases.py``
       with the rounding lanes and the sticky bit in the model
   * - Constraints
     - ``build/ifd_top_respin/constraints``, the base SDCs with
       ``ifd_top_sdc.patch`` applied
   * - Partition views
     - LEF, Liberty and GDS from ``build/ifd_lane_rounding`` and
       ``build/ifd_decision_sticky``
   * - Top views
     - Netlist, SPEF and LEF of the base top. The Liberty is written anew,
       because the top's timing runs through the respun partitions.
   * - Sign-off
     - ``signoff/ifd_top_respin.toml`` and ``designs/ifd_top_respin.json``

The base SDCs hold status bits 29 to 31 of the decision at 0 by case analysis,
because the base decision ties them and its timing view gives them no arc. In
the respin, bit 29 comes from the sticky flag's register, so ``ifd_top_sdc.patch``
keeps the case analysis on bits 30 and 31 only, and the path from bit 29 into
the status hold register is timed.

Make applies every patch with ``--fuzz=0``, so a patch must be rebased
whenever the file that it changes moves on.

Running the respin top
======================

The targets are in ``eco/respin_top.mk``. They read the base top in
``build/ifd_top`` and write to ``build/ifd_top_respin``. Each copy and stream
is a stage of ``flow/stage.sh``, so it reruns only when the content of its
inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - What it does
   * - ``respin-top-patch``
     - Copies the RTL, the top bench and the two mode SDCs, and applies the
       four patches
   * - ``respin-top-db``
     - Copies ``6_final.odb``, ``6_final.def`` and ``1_synth.v`` of the base
       top unchanged
   * - ``respin-top-gds``
     - Streams ``6_final.gds`` from the copied DEF with ``flow/gds.sh``, with
       ``PARTITION_GDS`` set to the respun partitions' GDS. It makes
       ``rounding-gds`` and ``sticky-gds`` first.
   * - ``respin-top-layout``
     - Everything that the sign-off reads: the patched copies, the GDS, and
       the partitions' views from ``rounding-views`` and ``sticky-views``
   * - ``respin-top-views``
     - Copies ``6_final.v``, ``6_final.spef`` and ``ifd_top.lef`` of the base
       top, writes ``ifd_top_slow.lib``, ``ifd_top_typical.lib`` and
       ``ifd_top_fast.lib`` with their latency files, and copies the patched
       SDCs as ``ifd_top_func.sdc`` and ``ifd_top_shift.sdc``. Each corner is
       a session of the base views' script ``flow/views.tcl``, given the
       respun partitions' Liberty of that corner and the patched functional
       SDC, and it keeps the base top's LEF. ``make signoff`` makes
       it after ``respin-top-layout``.
   * - ``respin-top-signoff``
     - Runs ``signoff run signoff/ifd_top_respin.toml`` and
       ``scripts/layer_compare.py`` against the base top's GDS. It fails if
       either fails.

You can point the targets elsewhere with ``RESPIN_TOP_BASE``,
``RESPIN_TOP_BUILD``, ``RESPIN_TOP_CONFIG`` and ``RESPIN_TOP_SIGNOFF``. The
partition folders follow ``ROUNDING_BUILD`` and ``STICKY_BUILD``.

The bench needs no layout, so you can run it as soon as the patch target has
run::

    make respin-top-patch
    signoff run signoff/ifd_top_respin.toml --only design,bench -j 3 --out build/signoff/ifd_top_respin_bench

Sign-off
========

The ``frozen`` check compares the copied database with the base top's, and
the four ``cells_*`` goals allow no added, removed, resized or moved cell. As
the top is a copy, every difference there points to a stale copy.

The ``levels`` check reads the whole runs of the respun partitions, named in
each ``[[macro]]`` as ``report``: ``build/signoff/ifd_lane_rounding`` and
``build/signoff/ifd_decision_sticky``. Each must have judged the same GDS
that the top reads, so run ``rounding-signoff`` and ``sticky-signoff`` after
the partitions' last change. A partition run that is OPEN leaves the top's
``levels`` OPEN.

The layer comparison XORs the layers through M1 and V1 over the whole
hierarchy, the partitions included. Each change that the partitions' own
comparisons report therefore shows again here, once for every place of the
partition (four times for the lane).
