==========================
SRAM clock lead window
==========================

Each SRAM clock pin hangs on the register tree through its own buffer, and
the timing ECO sets its tap so that the SRAM is clocked ahead of the
registers that talk to it. The plan gave that lead a window of 20 to 30 ps
before layout. Every build since has missed it (second clean build at
525382a: lane 16.4 to 36.9 ps, decision 22.3 to 32.2 ps, top 18.7 to
48.7 ps at SS), while sign-off met setup and hold at every corner. This run
asked which window the SRAM paths support.

Method
======

``scripts/sram_lead_window.tcl`` reads a level's sign-off layout, SPEF and
Liberty as the sign-off session does, measures each SRAM's lead as
``scripts/targets.py`` does, and reports the worst setup slack at SS and hold
slack at FF of the paths into the SRAM's inputs and out of its outputs. It
ran on the sign-off databases of the second clean build, functional mode, for
each level at SS and FF; each run's worst setup and hold equal sign-off's to
0.1 ps. On a copy of the top's SDC that takes ``g_sram[2]``'s inputs out of
timing by a false path, the script stopped with "no constrained setup_in/hold_in
path" and a non-zero exit, as it must. A later SRAM clock by d ps costs setup at its inputs and hold at its
outputs by d, and gives the other two as much, so to first order each SRAM
allows a lead in

   [lead - min(hold in, setup out), lead + min(setup in, hold out)]

The lane was timed alone, so its four rows stand for the 16 SRAMs of
``u_lane0`` to ``u_lane3``.

Results
=======

.. list-table:: Slack in ps, lead at SS
   :header-rows: 1
   :widths: 26 8 10 10 10 10 14

   * - SRAM
     - Lead
     - Setup in, SS
     - Hold in, FF
     - Setup out, SS
     - Hold out, FF
     - Lead allowed
   * - lane ``g_ram[0]``
     - 16.4
     - 226.3
     - 28.7
     - 538.0
     - 197.6
     - -12.3 to 214.0
   * - lane ``g_ram[1]``
     - 31.2
     - 305.4
     - 31.0
     - 570.3
     - 181.0
     - 0.2 to 212.2
   * - lane ``g_ram[2]``
     - 22.5
     - 220.3
     - 23.7
     - 468.3
     - 233.3
     - -1.2 to 242.8
   * - lane ``g_ram[3]``
     - 36.9
     - 187.7
     - 37.3
     - 508.5
     - 218.2
     - -0.4 to 224.6
   * - decision ``g_sram[0]``
     - 22.3
     - 37.9
     - 9.9
     - 505.1
     - 166.3
     - 12.4 to 60.2
   * - decision ``g_sram[1]``
     - 32.2
     - 64.5
     - 3.3
     - 556.2
     - 174.9
     - 28.9 to 96.7
   * - decision ``g_sram[2]``
     - 23.9
     - 38.8
     - 9.2
     - 471.6
     - 183.0
     - 14.7 to 62.7
   * - decision ``g_sram[3]``
     - 29.8
     - 46.2
     - 10.8
     - 523.2
     - 182.4
     - 19.0 to 76.0
   * - top ``g_sram[0]``
     - 19.2
     - 187.7
     - 36.5
     - 512.3
     - 211.8
     - -17.3 to 206.9
   * - top ``g_sram[1]``
     - 29.5
     - 189.3
     - 31.8
     - 566.9
     - 191.4
     - -2.3 to 218.8
   * - top ``g_sram[2]``
     - 48.7
     - 235.0
     - 34.5
     - 423.0
     - 203.1
     - 14.2 to 251.8
   * - top ``g_sram[3]``
     - 18.7
     - 182.0
     - 28.0
     - 467.2
     - 216.8
     - -9.3 to 200.7

No path into or out of an SRAM failed at the leads that the build gave, and
the least slack was 3.3 ps. The upper end is set by setup into the
decision's SRAMs (``g_sram[0]``, a 24-cell path from
``u_control/cancel_hypothesis[2]`` to ``wd_in[93]``), which allows a lead up
to 60.2 ps, or 50.2 ps with 10 ps of margin. The lane's and the top's SRAMs
allow 200 ps or more. The lower end is set by hold into the SRAMs at FF, and
that slack follows the hold buffers that the timing ECO places on the
extracted wires more than the lead. The decision's ``g_sram[1]`` has the
largest lead of the four and the least hold slack, on a three-cell path from
``u_table/bitmap[52]`` to ``wd_in[52]``.

The window is therefore 15 to 50 ps. The upper end keeps 10 ps of setup
margin into every SRAM. The lower end keeps each SRAM at least most of one
18 ps tap step ahead of its registers, and hold at the SRAM inputs is left to
the ECO's repair, which sign-off shows met at every SRAM from a lead of
16.4 ps up. ``scripts/targets.py`` checks the new window.

What was not checked
====================

- The first-order model was not tested by moving an SRAM clock. A BUFx2 stage
  on these clocks is 54.0 ps at SS and 35.3 ps at FF, and the FF leads are
  0.34 to 0.78 of the SS leads, so a move of d at SS is less at FF.
- The lane's SRAMs were not timed in the top's context.
- With 10 ps of margin on every slack, three decision SRAMs already stand
  outside their own interval, because their hold into the SRAM at FF is 9.9,
  3.3 and 9.2 ps. The decision passed sign-off with these figures.
