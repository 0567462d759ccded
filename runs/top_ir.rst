======================
Static drop of the top
======================

Sign-off's ``ir`` check at the top gives each partition its whole power as the
power of the one instance, and PDNSim hangs an instance's current on one node
in its middle. Each lane's 67 mA per rail then reaches the top's grid at a single
point, so the check reads the drop of that point and not the drop at the
lanes' M6 pins. The item stays open as the ``ifd_top:ir`` row of
``signoff/pending``, and ``scripts/top_ir.tcl`` stands in for it. Its method
and assumptions are described in *Own checks*, section Static drop of the top.

Sign-off's check
================

The rebuilt top was not there yet, so ``signoff run signoff/ifd_top.toml
--only ir`` stopped on ``there is no file build/ifd_top/6_final.odb``. The
check was then run on the third top (b28b262) with a scratch copy of
``signoff/ifd_top.toml`` whose ``files`` and partition views point at the
previous build, with ``report`` set to each partition's previous run::

   OPEN  ir           0 of 2 items passed, 340 s
         fail drop/VDD: 1.0456 % (at most 1), 7.32 mV at u_lane3 (421.476, 57.153)
         fail drop/VSS: 1.1326 % (at most 1), 7.93 mV at u_lane3 (421.476, 57.537)

This is the same as the second top's figure. Note that neither earlier run
counted every partition. The second top's run gave ``u_decision`` no power
(216 mW in all), so the decision read no drop for that reason. The third top's
run gave the four lanes none (62.7 mW in all), and its pass at 0.56% counts no
lane current. With both partitions counted, the power is 250 mW, and the node
in the decision's middle reads 3.94 mV (VDD) and 2.13 mV (VSS).

Own check
=========

The script was run on the third top with the partitions' previous runs and the
third top's run (``ifd_top_fix``)::

   env TOP_IR_BUILD=<previous build> TOP_IR_SIGNOFF=<previous build>/signoff \
     TOP_IR_RUN_ifd_top=<previous build>/signoff/ifd_top_fix TOP_IR_WORK=<scratch> \
     openroad -no_init -no_splash -threads 2 -exit scripts/top_ir.tcl

It placed 6,353 current sinks on the partitions' pins and took 3 min 45 s with
2.6 GB::

   top_ir: ifd_lane: 206747 instances, 34.89 mW listed and 12.00 mW added to its SRAMs, on 680 VDD and 672 VSS vias
   top_ir: ifd_decision: 130344 instances, 14.72 mW listed and 20.00 mW added to its SRAMs, on 696 VDD and 696 VSS vias
   top_ir: top's own cells: 221646 instances, 27.94 mW with its SRAMs
   TOP_IR VDD u_lane0    top  0.94 mV (0.15%) + own 3.05 mV =  3.99 mV (0.63%), limits 6.3 and 12.6 mV, at pins (23.6940, 219.5970) PASS
   TOP_IR VSS top        top  3.28 mV (0.52%) + own 0.00 mV =  3.28 mV (0.52%), limits 6.3 and 12.6 mV, at delaybuf_22_clk (193.5360, 109.6200) PASS
   TOP_IR VSS u_decision top  0.56 mV (0.09%) + own 3.45 mV =  4.01 mV (0.64%), limits 6.3 and 12.6 mV, at pins (319.6260, 165.4410) PASS
   TOP_IR PASS

The percentages are of 0.63 V. Sign-off's percentages are of the 0.7 V of the
typical corner.

.. list-table:: Worst static drop of the third top, in mV
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Where
     - Sign-off, VDD
     - Sign-off, VSS
     - Own check, VDD
     - Own check, VSS
   * - Lanes
     - 7.32
     - 7.93
     - 0.94
     - 0.79
   * - Decision
     - 3.94
     - 2.13
     - 0.84
     - 0.56
   * - Top's own cells
     - 2.56
     - 3.28
     - 2.56
     - 3.28
   * - Worst partition drop plus own drop
     - not judged
     - not judged
     - 3.99 (lane)
     - 4.01 (decision)

The top's own cells read the same in both, since the full-length M7 pins keep
the partitions' current away from them. The worst lane pins lie above the
lane's first SRAM (``g_ram[0]``, 5.8 mW), at the lane's outer edge. The
second top (``ifd_top_second``, with its own run) gave the same partition
figures, and its own cells read 2.51 mV (VDD) and 2.64 mV (VSS).

Bad inputs
==========

Scratch copies of the third top's database were changed with short OpenROAD
scripts in the scratch folder, which are not in the repository.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Result
   * - The 520 VDD vias from M7 to ``u_lane3``'s pins removed, except within
       10 um of its left and right edges
     - FAIL, ``VDD u_lane3 top 86.09 mV``, exit 1
   * - All 600 VDD vias from M7 to ``u_lane3``'s pins removed
     - FAIL, ``Check connectivity failed on VDD`` (PSM-0069), exit 1
   * - The lane's run missing
     - FAIL, ``missing inputs``, exit 1
   * - The 20 VDD vias of the M7 strap at x = 25.58 um over ``u_lane0`` removed
     - PASS, ``u_lane0`` reads 4.03 mV instead of 0.94 mV

The last row shows that the check sees the loss of a single strap above an
SRAM, although the limit is not crossed.

Open points
===========

The check has not run on the rebuilt top, which did not exist during this
work. It is wired into ``make own-checks`` as ``top_ir`` and will run there.
The ``ifd_top:ir`` row and the README's figures still describe the old
reading and were not changed here.

PDNSim is also the solver behind sign-off, so the two share any fault of the
solver. The lanes' figure was checked by hand only roughly: about 0.1 mA per
via through a 6-cut M6 to M7 via (1.4 ohm) and up to 5 um of M6 pin gives
tenths of a mV. The partitions' own drops are taken from their runs and were
not measured again. The limits are in mV of 0.63 V, while the currents follow
the typical-corner power at 0.7 V.
