==========
Clock tree
==========

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Run
     - Commit
     - Command
   * - lane clock tree
     - 7b0f39e
     - ``make views LEVEL=ifd_lane``
   * - decision clock tree, first
     - 7b0f39e
     - ``make views LEVEL=ifd_decision``
   * - top clock tree trial
     - 545218a
     - ``make cts LEVEL=ifd_top`` in a scratch build folder, with the placed
       partition abstracts standing in for routed views
   * - top clock tree
     - c6a10c9
     - ``make views LEVEL=ifd_top``
   * - decision clock tree, rebuilt
     - df9a7fa
     - ``make views LEVEL=ifd_decision``

The stage builds one tree for each level from its clock port. Before the tree
is built, the root clock gate of a partition is moved beside the clock pin with
the register that computes its enable, and the clock pins of the SRAMs (and at
the top, of the partitions) are taken off the clock net. Each SRAM is then hung
on the built tree through a buffer of its own, on the tree net that brings it
nearest to 25 ps ahead of the registers that launch into it or capture from it.
At the top, each partition pin gets a buffered feed of its own from a port
buffer, and the top's tree is delayed at its root until its registers meet the
partitions' registers, whose mean latency each partition's slow view reports.

Root gate
=========

The first version took the first ``ICGx1`` on the clock port's net as the root
gate. In the lane that was a clock gate from synthesis, because Yosys's own
gates sit on the same net. The stage now takes the wrapper's cell
(``u_clock_gate.u_icg``, ``u_root_gate.u_icg``) and follows the enable back
through the inverter that the scan flop's ``QN`` needs::

   Root gate u_clock_gate.u_icg moved beside the clock pin at (79.84 0.04) with its enable path _18276_ {clock_enable$_SDFF_PN1_}
   Root gate u_root_gate.u_icg moved beside the clock pin at (0.04 28.24) with its enable path _4279_ {gate_enable$_SDFF_PP1_}

The tree builder balances the enable register with the gated registers, so it
is clocked about 450 ps after the gate. ``report_clock_skew`` shows that as
setup skew (``481.16 setup skew`` in the lane), but the gate's check still has
most of a cycle, since the register sits beside the gate. The lane was built
with the enable register clocked from the gate's own clock net instead. In the
rebuilt decision that cost the register's own inputs 400 ps (``-197.11`` at
``gate_enable$_SDFF_PP1_/D`` after hold repair put ten buffers on the reset),
so the stage now leaves the register on the balanced tree.

SRAM clocks
===========

The SRAM clock taps at the slow corner, with placement parasitics, as the
stage printed them::

   Macro g_ram\[0\].u_sram/u_ram (fakeram_256x64) clocked from delaynet_4_clk at 532.0 ps, target 529.8 ps, mean of 108 registers 554.8 ps
   Macro g_ram\[1\].u_sram/u_ram (fakeram_256x64) clocked from delaynet_4_clk at 543.4 ps, target 536.3 ps, mean of 182 registers 561.3 ps
   Macro g_ram\[2\].u_sram/u_ram (fakeram_256x64) clocked from delaynet_3_clk at 533.2 ps, target 535.4 ps, mean of 51 registers 560.4 ps
   Macro g_ram\[3\].u_sram/u_ram (fakeram_256x64) clocked from delaynet_3_clk at 546.2 ps, target 530.8 ps, mean of 88 registers 555.8 ps

Two lane SRAMs came out 9.6 and 17.9 ps ahead, outside the 20 to 30 ps window,
because the taps were tried in order of distance alone. The stage now ranks
them by the arrival expected through a buffer and by the wire to the pin. The
lane was not rebuilt with that change. The sign-off figure of each SRAM's lead
comes from ``scripts/targets.py --only clock`` on the extracted level.

Top
===

The trial ran on the placed partition abstracts, whose clock pins carry the
whole unbuffered clock net (58.7 fF), with the partitions' latencies typed in.
It showed two faults of the top's own tree. The port's driving cell met 64 fF
with a 511 ps slew, and the tree left a 280 um branch unbuffered::

   2   63.91  511.50  188.41  188.41 ^ clk (in)
  11   97.68   33.89   49.99  769.77 ^ clkbuf_2_3_1_clk_regs/Y (BUFx12_ASAP7_75t_R)
  10    7.81   63.58  558.29 1328.06 ^ clkbuf_leaf_20_clk_regs/Y (BUFx12_ASAP7_75t_R)

The top now drives the port's net from a ``BUFx16f`` beside the port, builds
the tree with ``-distance_between_buffers 80 -repair_clock_nets``, and lays
each partition feed as ``BUFx12`` stages every 100 um. On the routed views the
top's registers and the partitions' registers met within 16 ps::

   Partition u_decision: pin at 216.6 ps, its registers at 755.7 ps on average
   Partition u_lane0: pin at 177.6 ps, its registers at 642.0 ps on average
   Top registers: 3126 at 813.7 ps on average before the delay chain
   Top registers at 877.1 ps on average after 2 delay buffers
   Partition u_decision: pin at 336.9 ps after 4 head buffers, its registers at 876.0 ps against the top's 877.1 ps
   Partition u_lane1: pin at 428.3 ps after 1 head buffers, its registers at 892.7 ps against the top's 877.1 ps
   Clock feeds and delay chain: 40 buffers

Latency
=======

Every level's tree is deep. The gated registers sit below the root gate and a
second gate from synthesis, and the tree builder delays the ungated registers
to meet them (11 delay buffers, 345 ps, in front of the lane's ungated
registers). The mean register latency at the slow corner on extracted wires is
464 ps in the lane and 539 ps in the first decision, and the top's own
registers sit at 877 ps. The depth costs clock power and on-chip variation on
every path between levels, and it is listed as a weakness in the README. A
flatter tree, with the synthesis gates cloned near the root, was not tried.

Closure build
=============

The first full build left every partition tree 460 to 540 ps deep at the slow
corner. The clock tree trials below ran ``flow/cts.tcl`` on the placed lane and
decision of that build (``3_place.odb``), and read the trees with placement
parasitics at the slow corner.

Moving the root gate and the synthesis gates beside the clock pin did not
change the tree, because the tree builder moves every clock gate to the middle
of the registers that it drives (its log gives no line for it, but the gates'
places in ``4_1_tree.odb`` show it). The register path in the decision showed
where the time went::

   2   23.4  188.1   74.2   74.2 ^ clk (in)
   2    8.3  127.5   73.0  287.0 ^ u_root_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   2    5.7   22.8   72.6  359.6 ^ clkbuf_0_gated_clk/Y (BUFx12_ASAP7_75t_R)

The port's ``BUFx2`` driver met the wire to two tree roots (23.4 fF, 188 ps
slew), and the root gate's ``ICGx1`` gave its net a 128 ps slew, so the next
stage took 73 ps. The stage now drives a partition's clock net from a
``BUFx12`` at the pin, swaps the root gate for an ``ICGx3`` and clusters the
clock gates in tens for the tree that feeds them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Placed database, slow corner, placement parasitics
     - First full build
     - Closure flow
   * - lane, mean register arrival
     - 555 ps
     - 489 ps
   * - decision, mean register arrival
     - 657 ps
     - 534 ps
   * - lane, delay buffers of the latency balance
     - 44
     - 33
   * - decision, delay buffers of the latency balance
     - 28
     - 17
   * - decision, hold buffers after the tree
     - 2490
     - 1734

A ``-macro_clustering_size`` above the number of gates on a net stops the tree
builder with an assertion in ``SinkClustering::findBestMatching`` (30 for the
lane's 17 gates), so the stage uses 10. The tree still balances every gated
bank and the ungated branch against the deepest one, so the budget of 300 ps in
the plan is not reached.
