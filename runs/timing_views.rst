============
Timing views
============

In release 1.0 the fast view of the lane held the hold check at
``u_lane3/pil_data[20]`` 16.4 ps kinder than flat timing, and the top's ECO
covered the gap with 17 ps of extra hold uncertainty at the partitions' clock
pins. The cause was looked for before anything was changed, on the fifth clean
build's lane (99e4f59) at the fast corner.

Cause
=====

The view's hold value for ``pil_data[20]`` (rise) was 151.96 ps. The same
figure, timed in the view's own session as ``write_timing_model`` defines it
(clock latency less data delay plus the flop's hold time), was 151.96 ps with
the constraints' derates set to 1.0 and 168.48 ps with them in place::

   underated  latency 243.41  data 87.07  hold -4.38  margin 151.96
   derated    latency 255.59  data 82.71  hold -4.38  margin 168.48

OpenSTA's ``write_timing_model`` moves the SDC's timing derates aside while it
builds the model (``MakeTimingModel::saveSdc`` moves port delays, external
capacitances and derating factors), so every check arc carries the underated
internal clock and data delays. The top derates a view's cell arcs, but not its
check arcs, so an input's check lost 5% of the partition's clock path behind
its pin and 5% of its data path. The same holds for setup and at every corner,
and for the view's clock tree paths (``min_clock_tree_path`` and
``max_clock_tree_path``). Rewritten with the derates, the lane's checks became
12.2 to 16.9 ps harsher at FF and up to 32.7 ps at SS; the decision's up to
17.7 ps at FF and 33.7 ps at SS.

Two further faults came out while the fix was checked on the same lane:

- The model times every arc from an ideal slew at the port. At SS, each 20 ps
  of slew on ``pil_data[20]`` moved its setup check by 7.8 ps and its hold
  check by 7.0 ps, and 20 ps of slew on the clock pin moved both by about
  7 ps. The top's feed gives a partition's clock pin 14 to 17 ps at SS and
  7 to 9 ps at FF (fifth clean build's top, partition views read).
- ``flow/views.tcl`` wrote the latency file before the view. Once the
  registers' clock paths had been walked in the same session,
  ``write_timing_model`` wrote the clock-to-output arcs 4.9 ps late at FF
  (``res_valid``: 316.47 ps at 2.88 fF against 311.52 ps in a fresh session,
  where ``report_checks`` reads 313.58 ps at 5 fF).

Fix
===

``flow/view_derates.tcl`` rewrites every view that ``flow/views.tcl`` writes,
at every level and in both revisions (the respin top's own copy of the script
was removed, and its views come from the same script). Each check is timed
again with the derates at slews of 0, 25, 50, 100 and 200 ps on the data pin and
written as a table on that slew and on the clock pin's slew (0, 10, 20, 40 and
80 ps). The clock pin's effect is taken from the clock tree at each slew and
added to every check, since it moves all registers of the clock alike. The
clock tree paths and the clock-to-output arcs take the clock pin's slew as
their axis. The clock-to-output arcs stay underated, since the top derates the
view's cell arcs. The latency file is now written after the view.

The rewrite was checked against the model first. With the derates set to 1.0
in the session, the recomputed values equal the model's to 0.01 ps at every
arc of the lane (480 check and clock tree values). The script fails when an arc
has no path, when a clock pin carries no single clock, when an arc type is not
handled, or when a derated check comes out kinder than the model's.

.. list-table:: Lane view, ``pil_data[20]`` at FF, rise
   :header-rows: 1
   :widths: 40 30 30

   * - View
     - Hold (ps)
     - Setup (ps)
   * - Release 1.0 (scalar, underated)
     - 151.96
     - -132.41
   * - This release, ideal slews
     - 168.49
     - -116.06
   * - This release, 8.1 ps on the clock pin and 6.5 ps on the data pin
     - 176.00 (as the top reads it)
     - \-

The top's ECO no longer sets 25 ps of hold uncertainty at the partitions'
clock pins. It reads both revisions' partition views as corners of their own
(``slow``, ``fast``, ``slow_respin`` and ``fast_respin``), with the respun
views read first, because the first view read of a cell decides which arcs
every corner times, and only the respun decision has an arc on
``stat_word[29]``. The status bit is released from its case analysis in that
pass. On the fifth clean build's routed top, the first round's hold repair
inserted 4,258 buffers against 4,253 with the old views and margin, and left
no violation at any of the four corners on its estimated wires.

View comparison
===============

``scripts/view_compare.tcl`` times every signal pin of every partition
instance and every top port twice, through the views as sign-off times the top
and flat with every netlist linked, and judges the worst slack through each pin
(2 ps kinder, 10 ps harsher). Its first runs were on the fifth clean build's
databases, with that build's views and with views rewritten as above
(base, functional mode, worst delta in ps, kinder / harsher, and the failing
pins; the first row at the partition pins only, from the check's first
version):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Views and flat reference
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - release 1.0 views
     - +69.5 / -8.0
     - +81.9 / -0.4
     - +35.3 / -4.1
     - +43.1 / -3.9
   * - derated, slew tables; merge as in release 1.0
     - +695.2 / -40.8, 426
     - +61.2 / -0.3, 902
     - +392.8 / -23.3, 90
     - +35.6 / -0.2, 843
   * - the same views; merge with every coupling capacitor grounded at its own node
     - +695.2 / -1.0, 299
     - +37.7 / -0.7, 596
     - +392.8 / -0.2, 98
     - +19.2 / -0.4, 594
   * - and a second, early clock-to-output arc at each output (not in the
       sixth clean build)
     - +695.2 / -1.0, 295
     - +3.6 / -2.2, 78
     - +392.8 / -0.2, 98
     - +1.6 / -2.7, 0

From the second row on, the figures count the top ports as well as the
partition pins, and the worst kinder setup is ``rst_n`` (see below). The
second row was run with the merge as it stood then, the last two with the
corrected merge, which changes only the flat sessions, so those rows reuse the
hierarchical sessions of the runs before them. The last row's views were
written by a copy of the generator with the early arcs.

Two faults lay in the flat reference, not in the views. ``scripts/spef_merge.py``
wrote coupling capacitors unchanged, and OpenSTA keeps one, folded to ground,
only where its node lies on the net being read. A top line between two
partition pins then landed on the partition's net and was lost (11.3 fF at
``u_decision/res_data[25]``, 8.7 fF on the net into ``u_lane1/seq_data[39]``),
and a partition net whose flat name holds the partition's own ``/`` was not
found at all (2,563 capacitors). Flat timing read those nets fast, so the views
looked harsher in setup and kinder in hold. The merge now grounds every
coupling capacitor at its own net's node, which is how the timer counts it
without crosstalk.

One fault remains in the views. ``write_timing_model`` writes a single
clock-to-output value per output and edge, the latest arrival, and the top
times hold through it too. At ``u_lane0/res_data[25]`` (SS) the view's arc
read 588.0 ps where the flat path from the lane's clock pin took 560.4 ps, a
spread that comes from the kit's smaller minimum pin capacitances along the
clock tree (0.812 against 1.121 fF at a ``BUFx12`` input). A second
``rising_edge`` arc with the earliest arrivals, kept apart by an
``sdf_cond``, makes OpenSTA take the smaller delay for early paths (tried on a
small library: 105 ps late and 76 ps early, in either order); two identical
groups are merged by the reader. That version was written for the fifth clean
build's levels and gives the last row above. It came after the sixth clean
build had started, so the released views do not have it, and it has not been
read by OpenROAD's resizer in a flow run. It is the generator of the commits
after release 1.1; written by ``flow/views.tcl`` for the sixth clean build's
lane at FF, it gave 44 early arcs with a widest spread of 14.7 ps
(``scan_out[0]``, fall).

What stays open at the top ports: ``rst_n`` and ``ring_rst_n`` are bounded in
the constraints by ``set_max_delay -ignore_clock_latency``, which a Liberty
arc cannot carry, so the views give them recovery checks several hundred ps
kinder than the bound (you must apply the 1 ns bound to them as the
integration notes say); ``report_data`` hold reads up to 3.6 ps kinder and
``pilot_*`` setup 3.4 to 3.8 ps kinder, where the comparison's wrapper turns
each reference-pin budget into a fixed delay and may itself be the cause; and
the scan inputs in the shift mode are timed flat only, since the views are
written from the functional constraints. Setup at the partition pins reads at
most 4.1 ps kinder at SS (``u_decision/res_data[25]``: arrival equal within
0.4 ps, check 269.0 against 267.2 ps), whose cause was not proved; the
lumped pin capacitance of the view is the likely one.

Reset bounds and shift-mode views
=================================

The views of 96d62d9 were written on the sixth clean build's databases
(flow inputs of 590a7c7) for all six levels, three corners and both modes,
one ``openroad`` session each, and compared with flat timing by
``scripts/view_compare.tcl`` against that build's sign-off runs.

``rst_n`` and ``ring_rst_n`` are bounded by ``set_max_delay
-ignore_clock_latency``. ``write_timing_model`` wrote their recovery arcs as
data delay less the clock latency to the reset synchronizer, while the top
applies the same 1 ns bound to the view's pin with no latency at all, so
``rst_n`` read 394.1 ps kinder than flat timing at FF (rst_n's arc was
-203.5 ps, the flat path 192.6 ps). The generator now writes the setup arc of
an input that such a bound covers without the latency, and without the clock
pin's slew as a variable, since the bound ignores the clock: ``rst_n`` then
reads 187.0 ps at FF, and both ports come within 1.4 ps of flat timing
(``rst_n`` at most 0.3 ps kinder, ``ring_rst_n`` at most 1.4 ps harsher). You still apply the 1 ns bound to them in your own constraints,
since the arc carries only the path to the synchronizer.

The shift mode had no views of its own, so the top's scan inputs were timed
flat only. Each level now writes a view per mode. The first shift views lost
every register behind a clock gate (the lane's kept 100 of 328 arcs), because
the shift constraints hold ``test_mode`` at 1 and OpenSTA passes no rising
edge through an ``ICGx*`` whose test enable is held at 1. The generator now
reads the clock gates' Liberty with that arc's condition dropped, as the
comparison already did, and the shift views then carry the same 328 arcs. The
functional views are byte for byte the same with and without it (lane,
decision and top at FF).

Base revision, functional mode, worst delta in ps (kinder / harsher) and the
failing pins, on the sixth clean build's databases; the respin reads the same
within 0.1 ps:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Views
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - released views (sixth clean build's own check)
     - +704.9 / -1.0, 324
     - +38.6 / -0.7, 596
     - +394.1 / -0.2, 117
     - +20.1 / -0.3, 594
   * - early clock-to-output arcs, reset arcs without latency
     - +4.0 / -1.0, 321
     - +3.6 / -2.5, 78
     - +3.4 / -1.1, 113
     - +1.7 / -2.7, 0

At TT the same views read +3.6 ps kinder in setup (233 pins) and +2.2 ps in
hold (77). With the gate fix, the shift mode at FF reads as the functional
mode does (+3.4 ps kinder in setup at 113 pins, hold clean) and no pin is
timed on one side only; the other shift corners were not run again before the
seventh clean build.

What stays is up to 4 ps at the ports between partitions and at the top's own
ports, where setup reads kinder by 2 to 4 ps (``pilot_data`` and
``report_ready`` at the top, ``res_``, ``cmd_`` and ``rpt_`` between
partitions) and the top's outputs read hold kinder by up to 3.6 ps. The worst
path at FF, ``u_decision`` into ``u_lane0/cmd_hyp[2]``, shows where it comes
from::

                                  views        flat
   u_decision output driver       624.75 ps    623.93 ps (output7817/Y)
   slew at the lane's first cell   72.07 ps     78.34 ps (hold7301/A)
   driver to the lane's register  129.56 ps    133.75 ps
   setup slack                    620.89 ps    617.46 ps

The decision's clock-to-output arc is 0.8 ps later than flat, and the part
from the driver into the lane's register is 4.2 ps shorter. The top's delay
calculator sees the lane's input as its lumped pin capacitance at the end of
the top's wire, so the slew it delivers to the pin is less degraded than the
flat slew at the lane's first cell, and the view's check, tabulated against an
ideal ramp at the pin, reads the faster end of its table. No correction of
this was tried: it is a limit of a Liberty pin against a distributed net, and
it stays in the project's pending row.
