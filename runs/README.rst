====
Runs
====

Each row is one run of the flow that settled a size, a setting or
an outline. The commit is the one whose inputs the run used. You repeat a run
with ``make synth`` or ``make place`` and its level, or with the command in
its record. Slack is at the slow corner (SS, 1.0 ns, 5% derates, 30 ps setup
uncertainty) with the functional constraints. At placement, parasitics are
estimated from placement and clocks are ideal, so the hold figure is taken
before any hold repair. Overflow is the global router's total after placement.
DRC counts the detailed router's markers. Cell area counts standard cells
only, without SRAMs, partitions, spares and taps. At synthesis it comes from
the synthesis area report, before flops are swapped for scan flops.
Utilization counts SRAMs, partitions and spares with the cells, as the
floorplan does. A dash means that the stage has no such figure. The
partitions ran at 4 threads before the clean build and at 6 in every clean
build, and the top at 8 in the release and clean builds.

.. list-table::
   :header-rows: 1
   :widths: 17 10 11 7 6 7 7 6 9 8

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cell area (um^2)
     - Utilization
   * - lane synthesis, keep size 1,000
     - 1e40a63
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9,361.7
     - \-
   * - lane synthesis
     - 1e40a63
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,094.7
     - \-
   * - decision synthesis
     - 1e40a63
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,922.2
     - \-
   * - top synthesis
     - 1e40a63
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,865.4 of its own
     - \-
   * - lane synthesis, 6 correlators
     - 1e40a63
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,765.6
     - \-
   * - lane synthesis, 8 correlators
     - 1e40a63
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9,458.9
     - \-
   * - lane placement
     - 1316c61
     - detailed placement
     - +26.4
     - 0
     - -5.4
     - 0
     - not run
     - 6,493.9
     - 54.7%
   * - decision placement
     - 1316c61
     - detailed placement
     - +5.1
     - 0
     - -5.4
     - 0
     - not run
     - 3,345.2
     - 53.8%
   * - top placement
     - 1316c61
     - detailed placement
     - +55.8
     - 0
     - -5.1
     - 0
     - not run
     - 2,207.7
     - 68.9%

The lane, decision and top syntheses ran before 1e40a63 was committed. Their
stage stamps hash to the RTL, constraints and synthesis settings of that
commit, so they stand for it. The first lane synthesis used the default keep
size, and its netlist was overwritten when the keep size changed. The row
``lane synthesis, keep size 1,000`` repeats that setting at 1e40a63.

Records
=======

- *Lane synthesis keep size*
- *Lane correlator count*
- *Lane placement*
- *Decision placement*
- *Top placement*
- *Clock tree*
- *Back end*
- *Sign-off*
- *Reset tests*
- *Spares*
- *Lane rounding respin*
- *Decision sticky-bit respin*
- *Static drop of the top*
- *Interface probes*

Back-end runs
=============

Rows of the back-end runs. Slack here is sign-off's, at the worst corner, on
the final database. Hold is the worst of both corners. Overflow is the global
router's after repair, and DRC counts the detailed router's markers at the end
of the ECO's routing. Cell area and utilization are sign-off's figures, which
count every standard cell. Records: *Clock tree* and *Back end*.

.. list-table::
   :header-rows: 1
   :widths: 17 10 11 7 6 7 7 6 9 8

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cell area (um^2)
     - Utilization
   * - lane back end
     - 7b0f39e to 545218a
     - sign-off
     - +39.0
     - 0
     - +1.7
     - 0
     - 0
     - 6,956.1
     - 57.0%
   * - decision back end, first
     - 7b0f39e to 16f6788
     - sign-off
     - -13.0
     - -34.1
     - -7.0
     - 0
     - 0
     - 3,720.4
     - 56.0%
   * - decision back end, rebuilt
     - 545218a to 32a04ca
     - sign-off
     - -5.4
     - -16.7
     - -3.2
     - 0
     - 0
     - 3,785.6
     - 55.6%
   * - top back end, first
     - c6a10c9 to 36c3b82
     - sign-off
     - -15.3
     - -30.6
     - +10.6
     - 0
     - 0
     - 2,908.8
     - 69.3%
   * - top back end
     - bed8bbd to 32a04ca
     - sign-off
     - -95.5
     - -194.4
     - +9.4
     - 0
     - 0
     - 2,936.9
     - 69.3%
   * - top clock tree trial
     - 545218a
     - clock tree, stopped with RSZ-0060
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - lane, closure build
     - ed8e676 to 68e7f8c
     - sign-off
     - +38.9
     - 0
     - +17.7
     - 0
     - 0
     - 7,126.0
     - 58.0%
   * - decision, closure build
     - ed8e676 to 68e7f8c
     - sign-off
     - +7.4
     - 0
     - +15.3
     - 0
     - 0
     - 3,830.1
     - 56.7%
   * - top, closure build
     - c70ef45 to f536308
     - sign-off
     - +6.5
     - 0
     - -6.3
     - 0
     - 0
     - 3,117.0
     - 69.6%
   * - lane, release build
     - c54e8f7 to baa0f1c
     - sign-off
     - +39.8
     - 0
     - +18.0
     - 0
     - 0
     - 7,124.3
     - 58.0%
   * - decision, release build
     - c54e8f7 to baa0f1c
     - sign-off
     - +14.0
     - 0
     - +1.6
     - 0
     - 0
     - 3,822.7
     - 56.6%
   * - lane, clean build
     - 2bef75c to 37efe0d
     - sign-off
     - +16.3
     - 0
     - +18.3
     - 0
     - 0
     - 7,125.5
     - 58.0%
   * - decision, clean build
     - 2bef75c to 37efe0d
     - sign-off
     - +5.2
     - 0
     - +4.2
     - 0
     - 0
     - 3,810.5
     - 56.6%
   * - top, clean build
     - 37efe0d
     - sign-off
     - +20.1
     - 0
     - +19.5
     - 0
     - 0
     - 3,354.1
     - 69.8%
   * - lane, second clean build
     - 525382a
     - sign-off
     - +16.6
     - 0
     - +18.2
     - 0
     - 0
     - 7,125.6
     - 58.0%
   * - decision, second clean build
     - 525382a
     - sign-off
     - +3.0
     - 0
     - +3.3
     - 0
     - 0
     - 3,810.5
     - 56.6%
   * - top, second clean build
     - 525382a
     - sign-off
     - +8.0
     - 0
     - +6.6
     - 0
     - 0
     - 3,332.5
     - 69.8%
   * - top ECO trial on the second clean build's routed top
     - 419b9f1
     - sign-off
     - +18.2
     - 0
     - +19.7
     - 0
     - 0
     - 3,359.1
     - 69.8%
   * - lane, third clean build
     - 754ee7c
     - sign-off
     - +16.9
     - 0
     - +18.1
     - 0
     - 0
     - 7,126.3
     - 58.0%
   * - decision, third clean build
     - 754ee7c
     - sign-off
     - +1.2
     - 0
     - +3.3
     - 0
     - 0
     - 3,810.9
     - 56.6%
   * - top, third clean build (clock slew failed)
     - 754ee7c
     - sign-off
     - +39.3
     - 0
     - +17.6
     - 0
     - 0
     - 3,353.3
     - 69.8%
   * - lane, fourth clean build
     - ab52f20
     - sign-off
     - +16.9
     - 0
     - +18.1
     - 0
     - 0
     - 7,126.3
     - 58.0%
   * - decision, fourth clean build
     - ab52f20
     - sign-off
     - +1.2
     - 0
     - +3.3
     - 0
     - 0
     - 3,810.9
     - 56.6%
   * - top, fourth clean build
     - ab52f20
     - sign-off
     - +10.5
     - 0
     - +16.6
     - 0
     - 0
     - 3,359.2
     - 69.8%
   * - lane, fifth clean build
     - 99e4f59
     - sign-off
     - +16.9
     - 0
     - +18.1
     - 0
     - 0
     - 7,126.3
     - 58.0%
   * - decision, fifth clean build
     - 99e4f59
     - sign-off
     - +1.2
     - 0
     - +3.3
     - 0
     - 0
     - 3,810.9
     - 56.6%
   * - top, fifth clean build
     - 99e4f59
     - sign-off
     - +10.5
     - 0
     - +16.6
     - 0
     - 0
     - 3,359.2
     - 69.8%
   * - lane, sixth clean build
     - 590a7c7
     - sign-off
     - +16.9
     - 0
     - +18.1
     - 0
     - 0
     - 7,126.3
     - 58.0%
   * - decision, sixth clean build
     - 590a7c7
     - sign-off
     - +1.2
     - 0
     - +3.3
     - 0
     - 0
     - 3,810.8
     - 56.6%
   * - top, sixth clean build
     - 590a7c7
     - sign-off
     - +9.9
     - 0
     - +4.8
     - 0
     - 0
     - 3,382.0
     - 69.8%
   * - lane, seventh clean build
     - 96d62d9
     - sign-off
     - +16.9
     - 0
     - +18.1
     - 0
     - 0
     - 7,126.3
     - 58.0%
   * - decision, seventh clean build
     - 96d62d9
     - sign-off
     - +1.2
     - 0
     - +3.3
     - 0
     - 0
     - 3,810.8
     - 56.6%
   * - top, seventh clean build
     - 96d62d9
     - sign-off
     - +7.4
     - 0
     - +7.9
     - 0
     - 0
     - 3,379.9
     - 69.8%
   * - top, clock tree trial (record *Clock trees by construction*)
     - b80a135 (working tree)
     - sign-off
     - +25.9
     - 0
     - +23.4
     - 0
     - 0
     - 3,029.8
     - 69.6%
   * - lane, second clock tree build
     - f70d285
     - sign-off
     - +22.9
     - 0
     - +5.8
     - 0
     - 0
     - 6,951.2
     - 57.0%
   * - decision, second clock tree build
     - f70d285
     - sign-off
     - +2.3
     - 0
     - +3.8
     - 0
     - 0
     - 3,626.7
     - 55.5%
   * - lane, build of the head of main
     - e1aac15
     - sign-off
     - +22.4
     - 0
     - +5.1
     - \-
     - 0
     - 6,947.7
     - 57.0%
   * - decision, build of the head of main
     - e1aac15
     - sign-off
     - +9.6
     - 0
     - +12.0
     - \-
     - 0
     - 3,633.7
     - 55.5%
   * - decision sticky-bit respin, build of the head of main
     - 43ab7fd
     - sign-off
     - +14.2
     - 0
     - +12.0
     - \-
     - 0
     - 3,633.7
     - 55.5%
   * - top, build of the head of main (record *Sign-off*)
     - e1aac15
     - sign-off, failed on one slew
     - +18.2
     - 0
     - +6.3
     - \-
     - 0
     - 3,065.2
     - 69.6%
