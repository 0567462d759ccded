=====================
Incremental ECO route
=====================

The timing ECO round used to rip up every signal wire after its repairs and
route the whole level again. It now routes again only the nets that it has to,
and every other net keeps its wires. The nets to route fall into three classes:

- the nets that the round changed (on new, removed or resized cells, and nets
  whose pins changed),
- the nets of the cells that legalization moved,
- every other net with a pin within one global-routing cell (0.57 um) of a
  new, moved or resized cell. A threshold-voltage swap does not count here,
  since it changes only the implant. This class covers a neighbour whose
  access point a new cell takes, which once stopped the detailed router with
  DRT-1231 at the top.

The round writes its repaired database and routes it in a session of its own
(``flow/eco_route.tcl``). The first two classes get new routes from the global
router's incremental mode (``global_route -start_incremental`` and
``-end_incremental``). The third keeps the guides that it had in the round's
input and is drawn again in detail only, and the kept wires take their tracks
in the global router's grid. A stop of the global or detailed router, a crash,
an open net or a remaining violation sends the round back to the full reroute
in its own session. The round then prints a line that starts with "ECO:" and
adds the reason to ``reports/eco_fallbacks.txt`` in the build folder.

Trial
=====

Both rounds ran on copies of the routed decision and top of release 1.1.1
(seventh clean build), as the ``eco`` target runs them, with ``flow/eco.tcl``
and ``flow/eco_route.tcl`` of b5409c9 and the clock steps of release 1.1.1, at 3 threads and with
the release's flow inputs otherwise. Each output was extracted with the round's
extraction script and timed as a round times its input. Setup is at the slow
corner and hold at the fast one. The repairs' figure is the slack that the
repairs reached on their own parasitics, which are the extracted wires and no
wire on a net that the repairs made or changed.

.. list-table::
   :header-rows: 1
   :widths: 24 21 10 5 7 11 12

   * - Round
     - Nets routed again (changed, moved, beside)
     - Kept wires changed
     - DRC
     - Time (s)
     - Repairs, setup / hold (ps)
     - Extracted, setup / hold (ps)
   * - decision, round 1
     - 12,348 (3,107, 1,462, 7,779)
     - 6 of 18,971
     - 0
     - 1,160
     - +21.0 / +17.2
     - -9.9 / +5.7
   * - decision, round 2
     - 3,740 (723, 491, 2,526), then every net
     - \-
     - 0
     - 1,833
     - +20.8 / +20.0
     - +4.1 / +8.7
   * - decision, release round 1
     - every net
     - \-
     - 0
     - \-
     - \-
     - +1.2 / +1.4
   * - top, round 1
     - 21,096 (11,000, 1,502, 8,594)
     - 40 of 4,597
     - 0
     - 1,389
     - +14.3 / +11.1
     - +14.5 / -7.5
   * - top, round 2
     - 5,435 (778, 912, 3,745)
     - 51 of 20,646
     - 0
     - 1,003
     - +22.7 / +30.0
     - +31.2 / +19.4
   * - top, round 2 on the release's first round
     - 4,893 (713, 508, 3,672)
     - 25 of 21,191
     - 0
     - 1,032
     - +30.4 / +4.8
     - +31.9 / +23.0
   * - top, release rounds 1 and 2
     - every net
     - \-
     - 0
     - \-
     - \-
     - +30.4 / +5.2, then +7.4 / +7.9

The decision's second round stopped with DRT-1231 on
``u_report.rpt_valid$_SDFF_PP0_/SE``, whose scan-enable net kept its wire,
and fell back to the full reroute. The release's decision needed no second
round, and the release ran at 6 threads (decision) and 8 (top).

The incremental route saves no time. The detailed router finds the access
points of every instance and works over the whole die in each pass, so the
top's second round took 36 CPU minutes in the detailed router against 39 in
the release's full reroute. A first round routes 39% (decision) to 82% (top)
of the nets again, and a second round 12 to 21%, because the third class takes
2,500 to 8,600 nets around the new hold buffers.

The top's second round ends where the repairs left setup or better, at +31.9
against +30.4 ps and at +31.2 against +22.7 ps, where the release's full
reroute read +7.4 ps. Hold comes out 10 to 18 ps away from the repairs'
figure in both directions. A first round does not agree within 5 ps: the
decision lost 31 ps of setup and 12 ps of hold, and the top 19 ps of hold,
since most of its nets are routed again and the repairs see the nets that they
made without wire. After the top's second round, the SRAM clock leads were
45.3, 42.6, 33.4 and 44.9 ps (release 48.7, 44.9, 21.6 and 18.6 ps), and the
port registers stood within 32.8 ps of the mean.

What failed or went unchecked
=============================

- A first form of the route gave every listed net a new global route. With the
  layer derating taken off, the top's first round left 5 violations at one spot
  and fell back to the full reroute, which gave exactly the release's result.
  With the derating kept, the top's second round read -1.8 ps, because two
  long nets beside new cells (``u_pilot/net2948`` and ``net2863``) took
  longer paths. That is why the third class now keeps its guides.
- The first form with the derating kept left the decision's second round at
  -23.5 ps, against +2.5 ps for a full reroute of the same repairs. The input
  net of a new clone (``u_table/net6615``, 90 um) took another tree and added
  21 ps.
- A retry of the detailed route in the same session, with the blocked pin's net
  drawn again, got past DRT-1231 on the decision but ended with 348
  violations, and it was left out.
- A second round that adds an SRAM delay stage again stopped in the SRAM clock
  step of release 1.1.1's ECO, because the stage's name was taken
  (``dbInst_create`` returns NULL). The trial's second decision rounds ran
  with the stage renamed. The ECO's SRAM step that replaced it
  (``flow/eco_clock.tcl``) now names a stage after those of earlier rounds.
- The trial ran before the routing session restored the dont_touch flags in
  reverse, so a cell with pins on two listed nets lost its flag in the trial's
  databases. Routing and timing do not depend on it.
- Sign-off and the final stage were not run on any trial database.

The trial build of the new clock trees ran intermediate versions of the same
routing step on its own rounds (run record *Clock trees by construction*,
section *ECO rounds*).
