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
