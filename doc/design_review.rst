==========================
Brampton-IFD design review
==========================

The plan was reviewed before any design work, with only the requirements and
the plan at hand. Each finding was shown with a concrete failing case, and the
plan was fixed before the RTL was written. Findings 1 to 10 come from that
review. Findings 11 to 16 come from a second review of the changes that
followed, which covered the resets, the configuration path, the report port
and the channel estimate. Findings 17 to 21 come from a review of the
decisions after release 1.0, the static-drop split and the correction of the
timing views, against the budgets and between the levels. Findings 22 to 26
come from a review of the clock tree and hold recovery after release 1.1.1,
hunting faults in ordinary operation, at mode changes and against the
budgets. No requirement was eased by any fix.

Each finding names the tests that cover it. Bench runs are named by their
plusargs, and model tests by their names in the reference model's test suite.
Every bench run named below passes in the sign-off bench run of its level at
70ea0a8, and every model test passes at 1e40a63, except the one marked as an
expected failure. The runs ``+case=tests/cases/top/config +test=ring_rst``,
``+case=tests/cases/top/reset_write +test=rst_write`` and
``+case=tests/cases/decision/readout_first +test=reset +reset_at=report`` came
later and were run on the RTL at 545218a, with ``tb/run_bench.sh`` and with the
sign-off bench group of their levels. The two top runs failed there, as rows 12
and 16 describe, and pass after the fixes named in those rows. A status of "covered" means that the fix is built and those tests
exercise the failing case, and "planned" names what is still to run.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 29 24 8

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - 1
     - The per-RB average was updated at round end, but the 4,368 per-RB powers
       of a symbol (104,832 bits) had streamed past during the passes and fit
       neither the 205 spare SRAM words nor flops.
     - high
     - Correlate passes return only wideband sums and residual power. A present
       hypothesis's per-RB estimate powers arrive in its cancel pass, where the
       per-RB test runs and its entries are updated. Absent hypotheses decay in
       one sweep after the report. An RB's three words lie in different SRAMs.
     - Decision bench runs ``+case=tests/cases/decision/table`` (three present
       hypotheses over four symbols, a moved cell and a shorter band, then a
       read-out of every table entry compared with the model) and
       ``+case=tests/cases/decision/fresh``. Top bench run
       ``+case=tests/cases/top/config``, whose ring traffic ends with a table
       read-out request. Model test ``test_report_and_table_update``.
     - fixed, covered
   * - 2
     - Symbol B arrives right after symbol A and is stored, but its round
       starts only after A's (about 16,560 cycles), so it ends about 32,300
       cycles after B's last pilot.
     - high
     - The pilot interface requires last beats at least 24,000 cycles apart, so
       every round starts at once. The workload runs at that spacing.
     - Top bench run ``+case=tests/cases/top/workload +test=workload``: three
       full symbols with last beats 24,000 cycles apart, worst round 17,512
       cycles against 24,000 (``bench_round_cycles``).
     - fixed, covered
   * - 3
     - A registered ``pilot_ready`` falls one cycle after the last beat it can
       take, so the first beat of a symbol that finds no free bank pair is
       taken with nowhere to go.
     - medium
     - A two-entry skid buffer at the west input. ``pilot_ready`` may fall
       after the first beat of such a symbol.
     - Top bench run ``+case=tests/cases/top/small +test=squeeze``, which cuts
       every idle stretch between symbols to 16 cycles, so that symbols are
       offered while both bank pairs are busy, and compares every report word
       with the model.
     - fixed, covered
   * - 4
     - The root clock gates were closed in reset and while idle, so the
       synchronous reset never reached the gated registers (unknown state,
       possible lock-up with both banks busy), and a table read-out or a
       stalled report word got no clock.
     - high
     - The enable resets to 1 and is held at 1 while the registered reset is
       asserted, which lasts at least 4 cycles. The decision's enable also
       covers a waiting symbol, report words not yet sent, the sweep, the clear
       and ``sym_readout``. The receivers stay on the ungated branch.
     - Four-state reset simulation of the three levels (every output known
       after reset). Top bench run ``+case=tests/cases/top/config``, which
       writes the configuration and reads the table out before the first
       symbol. Sign-off ``gatesim`` runs the benches on the final netlists from
       random starts and from all ones, and passes on the routed lane and top
       (run record *Back end*).
     - fixed, covered
   * - 5
     - A channel estimate from the RB's own 3 pilots is a projection and
       removes a third of all other energy in the RB at each cancel. The eighth
       hypothesis keeps 6% of its energy after 7 cancels.
     - medium
     - Each RB's estimate uses a 3-RB window (9 pilots) centred on it and
       clamped at the band edges. A band of fewer than 3 RBs uses all its
       pilots.
     - Model tests
       ``test_window_loses_a_ninth_of_each_other_interferer_per_cancel``,
       ``test_own_rb_estimate_loses_a_third``,
       ``test_eighth_interferer_keeps_energy_after_seven_cancels`` and
       ``test_lane_residual_follows_the_linear_model``. The lanes' RTL cancels
       8 present interferers in the top bench run
       ``+case=tests/cases/top/workload +test=workload``, and the lane bench
       run ``+case=tests/cases/lane/eight_present`` cancels 8 planted
       interferers in turn on one residual.
     - fixed, covered
   * - 6
     - The lane's rounding respin cannot be made from spares. A constant
       rounding input is folded away, and two 16-bit incrementers need 62 to 92
       gates against the cap of 30.
     - high
     - Each scaling adder's carry-in is driven by an instantiated ``TIELOx1``
       and the guard bits are named, kept nets. The respin reconnects carry-in
       to guard bit.
     - Model test ``test_rounding_uses_guard_bit``. Lane bench run
       ``+case=tests/cases/lane/estimate_carry`` (scaled products just below a
       multiple of 2^16, so that one wrong low-order bit changes the estimate).
       The respin ECO (``make rounding-views``, a Python script on the routed
       lane) uses no spare gate and reroutes 4 nets, and the sign-off ``rtl``
       check proves the patched lane equal to the patched RTL. The base now
       gives each guard net a routed stub and the ECO keeps the tie vias; the
       ``frozen`` check on the clean build's lane is in run record *Sign-off*,
       section *Clean build*, and ``ifd_lane_rounding:frozen`` in
       ``signoff/pending``.
     - fixed in the RTL, ECO misses frozen M1
   * - 7
     - A 25 um spare grid leaves cells 17.7 um from a group, and at the top 2%
       of cell area covers about a third of the area where top cells sit.
     - medium
     - Groups on a grid of at most 20 um over every region with instances. 2%
       is a floor, and the top's share (about 6%) follows from coverage.
     - Floorplan check rules ``spare_groups``, ``spare_share`` and
       ``spare_coverage`` in *Lane placement*, *Decision placement* and *Top
       placement* (worst distance 6.9, 8.4 and 11.9 um). On the closure
       build's routed levels ``scripts/targets.py`` measures every instance,
       the clock tree's and the repairs' buffers included, since the place
       stage covers the SRAM clock buffers' sites and the ECO tops up groups
       (run record *Spares*). ``scripts/negative_tests`` removes the 11
       spare groups within 30 um of the lane's first group, and
       ``spare_coverage`` then fails (1,116 cells beyond 15 um, worst
       27.5 um, on the placed lane of the build at ab52f20) while the share
       stays at 2.04%.
     - fixed, covered
   * - 8
     - A core reset in mid-symbol makes the top take the demapper's next beat
       as a new symbol and misframe every RB. A reset in mid-report leaves the
       DSP memory reading the next header as part of the cut frame.
     - medium
     - ``pilot_first`` with ``pilot_symbol``, and after a core reset beats are
       dropped until ``pilot_first``. ``report_first`` marks the header, and
       the DSP memory drops a frame cut by a new header.
     - Top bench runs ``+case=tests/cases/top/small +test=rst_symbol`` and
       ``+case=tests/cases/top/small_rb2 +test=rst_report``. Both offer a pilot
       beat and hold ``report_ready`` high through the reset, so that an access
       falls in the first cycle after it. The ``small`` and ``small_rb2`` cases
       also carry stray beats, a restart and a misplaced ``pilot_last``. Model
       test ``test_framing_by_rb_count``.
     - fixed, covered
   * - 9
     - At ``CORRELATORS`` = 3 a round is 23,120 cycles before fills,
       turnarounds and the report, about 1.5% under 24,000.
     - medium
     - Only 4, 6 or 8 shorten the pass count. The value is chosen with a
       worst-case round of at most 23,000 cycles first, then by cell count.
     - Top bench run ``+case=tests/cases/top/workload +test=workload`` at
       ``CORRELATORS`` = 4, 17,512 cycles. Lane synthesis at 4, 6 and 8 in
       *Lane correlator count*.
     - fixed, covered
   * - 10
     - SRAM clock pins (25 fF each) hung on the register tree after it is built
       push a leaf's clock slew past 60 ps, and a late SRAM clock fails its 50
       ps hold at the fast corner.
     - medium
     - Each SRAM clock pin is a tree sink with its own buffer, clocked ahead of
       its registers. The window was 20 to 30 ps and is now 15 to 50 ps, from
       the slack of every SRAM path at SS and FF.
     - Sign-off ``clocks`` and fast-corner hold pass at every level of the
       second clean build. ``scripts/targets.py`` measured leads of 16.4 to
       48.7 ps there, and every path into and out of the 24 SRAMs met, by
       3.3 ps at least (runs record *SRAM clock lead window*).
     - fixed, covered
   * - 11
     - A neighbor cell with a 1 us timing offset turns its channel by about 130
       degrees per RB. The 3-RB average is then near zero with the wrong sign,
       the cancel leaves the cell in the residual although it is marked tested,
       and its per-RB power is reported about 20 dB low.
     - high
     - None in this revision. A correct cancel needs the phase slope removed
       and restored at pilot granularity in both the correlate and the cancel
       pass, which changes the lane's datapath, and such a fix gets the same
       review before it is built. *Brampton-IFD design plan*, section Timing
       offset, states the range in which the block cancels and measures
       correctly, at most 0.41 us at 30 kHz and 0.82 us at 15 kHz.
     - Model test ``test_timing_offset_figures`` (129.6 degrees per RB, a
       cancel that adds energy, a per-RB power more than 15 dB low) and
       ``test_timing_offset_interferer_is_cancelled_and_measured``, which stays
       a strict expected failure. ``test_small_timing_offset_is_cancelled``
       shows that 0.05 us is cancelled, and
       ``test_timing_offset_range_of_the_specification`` holds the two limits
       of the range to the sweep ``model/timing_offset.py``.
     - open, range specified
   * - 12
     - A reset of the core alone left the core's configuration copy undefined
       and could lose ring writes made during the reset.
     - high
     - After a core reset the core asks for a transfer of the whole set, and
       ``pilot_ready`` stays low until its copy is valid. The core holds
       ``config_acknowledge`` high through the reset and its ``config_request``
       synchronizer has no reset, so a transfer launched before or during the
       reset is closed without a copy and the ring sends the set again.
     - Top bench run ``+case=tests/cases/top/small +test=rst_symbol`` (a core
       reset alone in mid-traffic, a pilot beat offered in the first cycle
       after it, ``pilot_ready`` checked low through the reset and that cycle).
       Every top bench run releases the core while the ring is still in reset
       and checks that ``pilot_ready`` stays low before any transfer can
       complete. Top bench run
       ``+case=tests/cases/top/reset_write +test=rst_write`` resets the core in
       the middle of the first symbol, writes ``mask`` and ``thr_rb`` through
       the ring during the reset, reads every register back and offers a pilot
       beat in the first cycle after the reset. Every report after the reset
       must come from the written set. At 545218a the run failed, because the
       core took a transfer of the old set launched during the reset in its
       first cycle out of reset. It passes with the fix, and fails again on a
       trial copy whose ``config_acknowledge`` resets to 0. No run resets the
       core for less than the ring's synchronizer delay, so the case of a
       request still high when the reset ends (the unreset synchronizer) is
       covered by the analysis in the interface specification alone (run
       record *Reset tests*).
     - fixed, covered except a core reset shorter than the ring's synchronizer
       delay
   * - 13
     - A configuration write in mid-symbol could split one symbol between old
       and new settings.
     - medium
     - A snapshot is taken at the symbol's first beat and stored with its bank
       pair. Sequence generation, the round, the report and the table update
       use it.
     - Top bench run ``+case=tests/cases/top/config +test=stall``, which
       changes seven configuration registers in the middle of the second
       symbol's pilots and restores them after its last pilot, so that the
       writes fall during that symbol and during its round. Every report word
       is compared with the model's. Model test
       ``test_snapshot_and_fresh_mask``.
     - fixed, covered
   * - 14
     - The per-RB power-average table was never initialized, and a hypothesis
       given a new cell inherited the old cell's average.
     - high
     - The decision clears the table after every core reset. The fresh mask
       makes a reassigned hypothesis start from zero.
     - Decision bench runs ``+case=tests/cases/decision/fresh`` (two cells
       moved, read-outs after the second and third symbols) and
       ``+case=tests/cases/decision/table +test=reset +reset_at=report`` (a
       core reset in mid-report, no command or report word during the
       1,024-word clear, then the case replays and its read-out matches the
       model's table from zero). Model test
       ``test_fresh_hypotheses_restart_and_clear``. Decision bench run
       ``+case=tests/cases/decision/readout_first +test=reset +reset_at=report``
       resets the core in the first symbol's report frame, after its cancels
       have filled 270 entries, and replays a case whose first request is a
       read-out, raised in the cycle in which ``rst_n`` rises. The read-out must
       be all zero, and it passes. On a trial copy of the RTL whose clear writes
       only the first 8 words of each SRAM, this run fails on the read-out and
       the ``table`` reset run still passes, because every hypothesis is fresh
       after a reset and restarts from zero. These three runs pass again on the
       RTL with the configuration handshake fix of row 12, which does not touch
       the decision.
     - fixed, covered
   * - 15
     - A registered ``report_ready`` cannot support valid/ready, because the
       output register would load a new word in the cycle the DSP memory stops.
     - high
     - ``report_ready`` drives the load enable of the output registers
       directly, and ``rpt_`` runs on credits.
     - Top bench run ``+case=tests/cases/top/config +test=stall``
       (``report_ready`` low for 20 to 1,500 cycles at a time, every word
       checked once, in order and unchanged while held). Decision bench run
       ``+case=tests/cases/decision/masked +test=backpressure`` (the report
       buffer stops draining for 200 to 3,000 cycles, and a word sent without a
       credit fails). Sign-off port timing of ``report_ready`` at the top misses
       setup by a few ps into ``u_report.buffer_count`` (``ifd_top:slack`` in
       ``signoff/pending``).
     - fixed, port timing open
   * - 16
     - The asynchronous assertion of a reset drove synchronous logic without
       synchronization.
     - medium
     - Each reset synchronizer is followed by two further plain flops, and the
       reset is stretched to at least 4 cycles. The interface specification
       states that the ring reset ends at the 7th rising edge of ``ring_clk``
       after ``ring_rst_n`` rises, and the RTL is unchanged.
     - Four-state reset simulation of the three levels. Top bench runs
       ``+test=rst_symbol`` and ``+test=rst_report`` (a core reset alone). Top
       bench run ``+case=tests/cases/top/config +test=ring_rst`` asserts
       ``ring_rst_n`` alone after the second byte of a ring write while pilots
       flow and holds ``ring_in_valid`` high through the reset. At 545218a it
       started a read of ``thr_wb`` in the first ``ring_clk`` cycle after
       ``ring_rst_n`` rose and failed, because the node drops the bytes of the
       first 7 cycles. The run now offers a hop count of 0 in the 7th cycle,
       which must be dropped, and the read in the 8th, which must be answered,
       beside a pilot beat in the first core cycle after the reset. It passes,
       and a trial bench that expects the end one cycle earlier or later fails.
       The sign-off ``crossings`` check passed on the routed top at 545218a and
       has not been run since the fix of row 12.
     - fixed, covered
   * - 17
     - The new shares are percentages of the typical corner's 0.7 V (14 mV in
       all), while the specification stated 2% of 0.63 V (12.6 mV), so a top
       drop of 7.95 mV would pass the sign-off and fail the specification.
     - high
     - The basis is stated once, in the specification's Power grid section: 2%
       of the nominal 0.7 V with the typical corner's power, as the sign-off
       computes it. ``scripts/top_ir.tcl`` prints the 0.63 V reading beside it.
     - ``ir`` in the sign-off run of each of the six levels of the seventh
       clean build; ``top_ir`` and ``top_ir_respin`` of the same build.
     - fixed, covered
   * - 18
     - Two earlier top runs left a partition's power out, and one of them
       passed, so a passing top figure does not prove that every partition's
       current was counted.
     - high
     - A top's figure counts only when its ``power_mw`` equals its own cells'
       and SRAMs' power plus each partition instance's run. ``top_ir.tcl``
       fails otherwise.
     - ``TOP_IR power`` line of ``top_ir`` and ``top_ir_respin`` in the
       seventh clean build; the negative test with a top run that lacks the
       decision's power.
     - fixed, covered
   * - 19
     - A view checked on the worst 20 paths at SS setup and FF hold misses the
       same gap at other pins and corners, and a one-sided bound lets a derate
       applied twice pass.
     - high
     - Pin-by-pin comparison over every partition pin and top port, setup and
       hold at three corners, both modes, bounded both ways (2 ps kinder,
       10 ps harsher).
     - ``view_compare`` own check, seen to fail on an underated lane view and
       on one setup arc eased by 150 ps at a pin with over 600 ps of slack;
       run on every pin in the seventh clean build (up to 4.8 ps kinder).
     - check built; views not yet within its bounds
   * - 20
     - The top's own Liberty views come from the same generator, and the
       respin top's from a copy, so chip integration would time the block's
       inputs 20 to 35 ps too kindly.
     - high
     - One view generator (``flow/views.tcl`` with ``flow/view_derates.tcl``)
       for every level and both revisions; the respin top's copy was removed.
       The top's views are compared with the flat top at its ports.
     - ``view_compare`` at the top ports, both revisions, in the seventh
       clean build: ``rst_n`` and ``ring_rst_n`` within 1.4 ps, other ports up
       to 4.8 ps kinder.
     - generator fixed; comparison at the ports open
   * - 21
     - The respin top is the base top's database with no cell changes
       allowed, and the base constraints hold the sticky status bit at 0, so
       once the 17 ps margin is gone nothing repairs hold on paths that only
       the respun views have.
     - medium
     - The base top's timing ECO reads both revisions' partition views as
       corners of their own, with the sticky bit released in that pass, and
       the respin top is only timed.
     - Whole sign-off run of the respin top in the seventh clean build; flat
       timing of the respin hierarchy in the same build.
     - fixed, covered
   * - 22
     - Routing only the touched nets and the nets of moved cells is the set
       that already failed: a new hold buffer took the access point of an
       untouched, unmoved pin (DRT-1231 at ``u_symbol/hypothesis_id[114]``),
       the incremental global route stopped on edge usage (GRT-0229,
       GRT-0232), and the resizer's router state crashed on swaps.
     - high
     - The ECO also reroutes every net with a pin within one routing cell of a
       new or moved cell, takes the kept nets' guides from the router's own
       incremental mode and falls back to the full reroute with a message.
       The ECO's extra hold margin is cut only once the incremental rounds
       show their slack moves.
     - ECO trials on copies of release 1.1.1's routed decision and top; the
       trial build's six rounds (run record *Clock trees by construction*,
       section *ECO rounds*): both top rounds incremental within 6.6 ps,
       three partition rounds fell back.
     - open; release build to run
   * - 23
     - Equal stage counts do not give equal latency: the gated path carries
       the root gate, a synthesis gate and heavier trunk loads, so a light
       free branch lands 60 to 120 ps early against the 50 ps port-skew
       limit, and with no delay buffers left the ECO has nothing to trim it
       with.
     - high
     - A tied gate of the root gate's type and size heads the free branch,
       whose trunk is sized to the gated mean at SS; the offset is measured
       on the first extraction and the ECO sizes that trunk again.
     - Free branch offset after the tree and each ECO round, port skew at
       sign-off, in the trial build: -4.4 and +1.4 ps after the ECO, port
       skew 36.9 and 20.9 ps.
     - open; release build to run
   * - 24
     - SRAM lead fixes would move taps on trunk nets, which reroutes a whole
       region's clock, moves every register below it and breaks the ECO's
       prediction of the lead.
     - medium
     - An SRAM's lead is set on its own net: a tied gate of its own as the
       tap, then its own buffer's size and threshold voltage, then stages
       below it. Clock nets route on M5 and M6, as the tree's wire estimate
       assumes, and the final stage leaves clock cells alone.
     - SRAM leads after each ECO round and at sign-off, ``targets.py`` clock
       lines; trial leads 21.5 to 29.1 ps (decision), 22.5 to 26.6 ps
       (lane), 25.1 to 30.4 ps (top).
     - open; release build to run
   * - 25
     - Input-pin buffers cannot explain the hold rows at the top's outputs
       (up to 3.6 ps kinder at ``report_data[38]``), which lie on
       register-buffer-port paths, and a pin buffer that repair removes or
       moves brings the lumped load back.
     - medium
     - Each input pin drives one buffer, placed at the pin, fixed and
       ``dont_touch``, as is the net between them. The view comparison
       reports input and output rows apart, and the output hold rows are
       traced against the early clock-to-output arc.
     - View comparison in the release build.
     - open; not yet run
   * - 26
     - Reordering the chains on the tree breaks the sticky-bit respin, whose
       script needs the spare status flop directly ahead of ``status[28]``
       and on its leaf.
     - high
     - The pair is one unit of the reorder on one free leaf, the clock tree
       stage keeps the spare on ``status[28]``'s leaf, and the placement and
       clock tree stages fail a base that loses the pair.
     - ``scripts/sticky_pair_check.tcl``, seen to fail on copies of a base
       with the pair broken; the sticky-bit respin cut on the trial base kept
       the pair but changed one M1 via.
     - open; respin to fix
