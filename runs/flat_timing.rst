=====================================
Flat timing across the hierarchy
=====================================

``scripts/flat_timing.tcl`` links the three routed netlists at the top and
times both modes at SS and FF with every copy of every level annotated. On the
clean build's databases (top at 37efe0d) it failed by -12.3 ps of setup and
-17.3 ps of hold, and the pending list put the cause in the deep clock trees. This
record is the run that found the cause in the check itself, and the fix. The
databases are the same before and after: only the check changed (525382a).

Before
======

The hold miss, FF, functional mode (``build/checks/flat_timing/func_fast.log``)::

   0.3  391.4 ^ u_decision/u_report.rpt_data[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  39.3  430.7 ^ u_decision/u_report.rpt_data[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   7.7  438.4 v u_decision/_3010_/Y (INVx1_ASAP7_75t_R)
  17.3  455.6 v u_decision/output7877/Y (BUFx4_ASAP7_75t_R)
   0.0  455.6 v u_report.word_data[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
  ...
        -17.3   slack (VIOLATED)

The same endpoint in the top alone, with the decision's fast timing view, on
the top's sign-off netlist and FF parasitics (a probe session of OpenSTA)::

   0.2  160.0 ^ u_decision/clk (ifd_decision)
 315.6  475.6 v u_decision/rpt_data[5] (ifd_decision)      load 20.1 fF
  26.0  501.6 v u_report.word_data[5]$_DFFE_PP_/D          slew 90.5 ps
  ...
         37.1   slack (MET)

The flat path has no wire between the decision's output buffer and the top's
register, and its buffer drives only the decision's side of the net. The
check read each partition's SPEF with ``read_spef -path`` for each instance
and the top's after them, and OpenSTA keeps one parasitic network for each
highest net, so every net that crosses a partition edge (1,040 of them) kept
one half only.

The setup miss, SS, was ``report_ready`` into ``u_report.buffer_count[3]``, a
path of the top alone. The top's constraints count the port budgets from
``at_mean_arrival``, which picks the register clock pin nearest the mean
arrival of the registers that it sees. Read flat, that mean takes in the
partitions' registers too, and the pin that it picked sat in a lane's tree,
so the budget of ``report_ready`` moved by the difference against the pin
that the top's sign-off picked (``u_pilot/crossing_data[1]`` at SS,
``u_sequence/u_gold/g_hypothesis[3].x2_state[1]`` at FF, from its
``effective.sdc``).

The partitions' timing views were checked on the way: ``flow/views.tcl``
writes each corner's view in a session of its own, and the decision's fast
view gives ``rpt_data[5]`` 328.7 ps at the smallest load against 629.6 ps in
the slow view, so the fast view does not carry the slow corner's delays.

Fix
===

``scripts/spef_merge.py`` reads the top's SPEF and each partition's, and
writes the top's file with each crossing net's two halves joined at one node
in place of the port and the partition pin (partition names prefixed with the
instance), and each partition's other nets in a file of their own for
``read_spef -path``. It stops on any line that it does not parse; the negative
tests cut one resistor line of the top's SPEF and see it stop
(``scripts/negative_tests``, case ``spef_merge``). Once every level is routed,
the check reads the ``effective.sdc`` that the top's sign-off run wrote for
each mode and corner (in ns and fF) in place of the project SDC, so that the
port budgets count from the same register pin as at the top. A first form that
wrote the partitions' nets under hierarchical names into the top's file left
157,527 drivers without parasitics (names with escaped brackets and a slash),
and one that read the effective SDC in ps timed a 1 ps clock; both were run
and dropped.

After
=====

Same databases (the clean build), ``sta -exit -no_init scripts/flat_timing.tcl``
at 525382a::

  flat_timing: func  slow setup WNS     5.2 ps TNS       0.0 ps, hold WNS    22.9 ps TNS       0.0 ps, 0 unclocked registers, 0 loaded drivers without parasitics: ok
  flat_timing: func  fast setup WNS   231.2 ps TNS       0.0 ps, hold WNS     4.2 ps TNS       0.0 ps, 0 unclocked registers, 0 loaded drivers without parasitics: ok
  flat_timing: shift slow setup WNS   697.9 ps TNS       0.0 ps, hold WNS    22.9 ps TNS       0.0 ps, 0 unclocked registers, 0 loaded drivers without parasitics: ok
  flat_timing: shift fast setup WNS   814.1 ps TNS       0.0 ps, hold WNS     4.2 ps TNS       0.0 ps, 0 unclocked registers, 0 loaded drivers without parasitics: ok
  FLAT_TIMING PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (37efe0d databases, old check)
     - After (same databases, 525382a)
   * - Setup WNS, func, SS
     - -12.3 ps
     - +5.2 ps
   * - Hold WNS, func, FF
     - -17.3 ps (TNS -174.2 ps)
     - +4.2 ps
   * - Crossing nets with both halves
     - 0 of 1,040
     - 1,040 of 1,040
   * - Loaded drivers without parasitics
     - 0
     - 0

The worst flat setup and hold now equal the decision's own sign-off figures
(+5.2 and +4.2 ps), so no path between levels is the worst. The earlier reading
that the deep trees made the flat miss is withdrawn; the trees stay deeper
than the plan's 300 ps budget (README, *Weaknesses*).

Second clean build
==================

In ``make signoff`` at 525382a the fixed check ran on the second clean build's
databases and failed on hold at FF by 9.8 ps (TNS -24.2 ps), with setup met
(+3.0 ps at SS) and every driver annotated::

  flat_timing: func  fast setup WNS   225.6 ps TNS       0.0 ps, hold WNS    -9.8 ps TNS     -24.2 ps, 0 unclocked registers, 0 loaded drivers without parasitics: FAIL

The path runs from the top's ``u_pilot/east_data[52]`` into the lane register
``u_lane3/u_pilot_writer.pilot_data[20]``, whose clock passes the lane's own
delay chain (nine ``delaybuf`` stages behind ``u_lane3/clkbuf_port``). The
top's sign-off, which times the lane by its fast view, met hold at that same
pin, ``u_lane3/pil_data[20]``, by +6.6 ps (its worst hold), so the view's hold
check at the lane's input is 16.4 ps kinder than the flat path. This is a real miss between levels, not one
of the check; the top's ECO repairs hold on the views, so its hold margin on
paths into partition inputs has to cover that gap. Not yet done.
