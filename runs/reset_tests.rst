===========
Reset tests
===========

Two top bench runs that test a reset of one domain alone failed on the RTL at
545218a. One was a gap in the interface specification and the other a fault in
the configuration handshake. You repeat the runs with

.. code-block:: sh

   BENCH_BUILD=DIR tb/run_bench.sh top "+case=tests/cases/top/config +test=ring_rst" \
       "+case=tests/cases/top/reset_write +test=rst_write"

Ring reset
==========

``+case=tests/cases/top/config +test=ring_rst`` releases ``ring_rst_n`` in the
middle of ring traffic and started a read of ``thr_wb`` in the same
``ring_clk`` cycle. The read was dropped.

.. code-block:: text

   cycle 7470: ring reset released in ring cycle 747, read of thr_wb started in that cycle
   ERROR at cycle 7490 (ring cycle 749): ring byte ff that arrived in ring cycle 747 did not leave 2 ring cycles later

The ring node's reset is released through the two synchronizer flops, the two
plain flops and the 4-cycle stretch of ``ifd_reset_sync``, so it stays
asserted for 8 rising edges of ``ring_clk`` after the pin rises. The ring pins
are registered ahead of the node, so the byte sampled at the 8th edge is the
first one taken. A release through a synchronizer cannot end at the pin's
rise, so the specification was wrong to take a byte in that cycle.

The RTL is unchanged. The interface specification (sections Resets and Where
requests meet) and the plan (section Reset) now state that the ring reset ends
at the 7th rising edge of ``ring_clk`` after ``ring_rst_n`` rises. The run
keeps ``ring_in_valid`` high through the release, offers a hop count of 0 in
the 7th cycle, which must be dropped, and starts the read in the 8th. It starts
at the first pilot beat and holds the reset for 5 ring cycles instead of 8, so
that a pilot beat is still offered in the first core cycle after the reset.
Dropping the stretch for the ring was not chosen, because it would still not
end the reset at the rise and the sign-off crossing entry for the ring names
the stretch counter.

Core reset with ring writes
===========================

``+case=tests/cases/top/reset_write +test=rst_write`` resets the core in the
middle of the first symbol, writes ``mask`` and ``thr_rb`` through the ring
during the reset, and expects every report after the reset to come from the
written set.

.. code-block:: text

   cycle 4814: core reset asserted after beat 4 of a symbol's pilots
   cycle 7290: 2 ring writes sent and read back during the core reset
   cycle 7310: core reset released
   ERROR at cycle 7810 (ring cycle 781): report record 1: expected first 1 last 0 data 000008d00100848c, got first 1 last 1 data 00008b470000008c

When the core reset started, ``config_missing`` rose and the ring launched a
transfer of the old set. The core held its acknowledge low in reset, so the
request waited, and the core took it in its first cycle out of reset. The
writes followed one transfer later, after the first symbol had opened with the
old mask.

``ifd_top_config`` now resets ``config_acknowledge`` to 1 and synchronizes
``config_request`` through an ``ifd_sync2`` of its own with no reset. The ring
drops a request on the held acknowledge, and a request still high when the
reset ends reads high at once and is closed without a copy. The ring then sends
the whole set again, with the writes. The handshake in each phase at the start
of a core reset is set out in the interface specification, section Resets.
The ring side and the common modules are unchanged.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - RTL at 545218a
     - After the fix
   * - ``+case=tests/cases/top/config +test=ring_rst``
     - fail, read dropped
     - pass
   * - ``+case=tests/cases/top/reset_write +test=rst_write``
     - fail, report record 1
     - pass
   * - the other 9 top bench runs of ``designs/ifd_top.json``
     - not run
     - pass, round 17,512 cycles
   * - decision runs ``fresh``, ``table`` and ``readout_first`` reset
     - not run
     - pass
   * - ``python3 -m pytest -q model``
     - not run
     - 31 passed, 1 expected failure
   * - ``scripts/four_state_sim``, three levels
     - not run
     - pass, no unknown port cycle
   * - sign-off ``design``
     - not run
     - pass, 14 of 14
   * - sign-off ``bench``
     - not run
     - 11 of 11 runs pass
   * - sign-off ``coverage``
     - not run
     - lines 99.75%, branches 99.40%
   * - sign-off ``mutants``
     - not run
     - 29 of 30 caught, control 19 of 20

The sign-off run was ``signoff run signoff/ifd_top.toml --only
design,bench,coverage,mutants``. Its ``bench``, ``coverage`` and ``mutants``
groups still fail, each on one item only, because the rows ``ifd_top:bench``,
``ifd_top:coverage`` and ``ifd_top:mutants`` of ``signoff/pending`` no longer
cover a failure and must be removed.

Each new check was seen to fail. On a trial copy of the bench that expects the
ring reset to end one cycle earlier, ``ring_rst`` fails with the read's hop byte
not leaving, and with one cycle later it fails with a byte leaving where none
may. On a trial copy of the RTL whose ``config_acknowledge`` resets to 0,
``rst_write`` fails on report record 1 as before.

Open points
===========

- No run resets the core for less than the ring's synchronizer delay, so the
  request synchronizer without a reset is not exercised. A trial copy of the
  RTL that resets it passes ``rst_write``.
- Two mutants survive. Mutant 95 inverts the load condition of the core's
  status hold register (``ifd_top_config.sv`` line 124), so the held status
  follows the live word during the handshake. The ring still copies a current
  word, and no check at the ports separates the two in RTL simulation, which
  does not model a capture that straddles a change. Mutant 22 is in the
  decision table (``ifd_decision_table.sv`` line 155). Neither has a new test.
- A core reset that starts while the ring has just seen the status request can
  let the ring copy the status hold register while the reset reloads it. The
  copy is cleared once the ring sees the core in reset, but a reset too short
  for the ring to see is not covered. This is unchanged by the fix.
- A read-out request carried by a transfer that the core does not copy after a
  core reset is lost. The specification states this, and no run tests it.
- The ``crossings``, ``gatesim``, ``equiv`` and ``rtl`` checks were not run on
  the changed RTL, and the routed top is older than the fix. The reason of the
  sign-off crossing entry for ``u_ring.config_request`` still says that the
  core's reset clears its synchronizer, which is no longer so.
