================
Interface probes
================

Twelve statements of the interface specification, the design plan and the
integration notes were held against the RTL of 77a7001, which is release
1.1.1's base RTL. In each case the
design meets the requirements and the document was wrong or silent, so only
the documents changed. The RTL, constraints, flow and testbenches are as
released, and no layout was run.

Method
======

The symbol opening, the table read-out, the stored symbol and the core reset
were measured with a probe bench that drives ``ifd_top`` with the models of
``tb/models`` at 1 ns, built with Verilator as ``tb/run_bench.sh`` builds the
top bench. The probe
bench was not kept in the repository, because this change was limited to the
documents. It counts rising edges of ``clk``, and an event at edge ``n`` is
the value that edge samples. The other statements rest on the RTL alone. The
note that a stopped clock only delays a transfer or a status update was not
run here.

Alongside it the locked top bench ran the workload
(``tb/run_bench.sh top "+case=tests/cases/top/workload +test=workload"``) and
printed ``FIGURE round_cycles 17512``, as in the sign-off bench run.

Findings
========

Symbol opening. ``ifd_top_pilot`` opens a symbol only when the bank pair is
free and ``generator_idle`` is high, and the sequence generators are
busy for 18 + 400 + ceil(3R/2) cycles after they start, two edges after the
symbol's first beat. Symbol A of R RBs was sent at one beat a cycle and symbol
B's beats were offered in the next cycle. Bank pair 1 was free in every lane
and in the sequence store for as long as ``pilot_ready`` was low.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - R
     - A's first beat to generators idle
     - ``pilot_ready`` low, edges
     - B's first beat to ``pilot_ready`` low
   * - 1
     - 423
     - 418
     - 3
   * - 40
     - 481
     - 360
     - 3
   * - 273
     - 831
     - 11
     - 3

Table read-out. With no symbol and ``report_ready`` high, the frame
has 1,639 words, and its last word is taken 4,095 cycles after its header, so
the frame takes 4,096 cycles with both ends counted. ``ifd_decision_report``
reads one table word per READ, WAIT, LOW and HIGH sequence, with two cycles
in WAIT, so two report words leave every five cycles. The plan had given
about 1,650 cycles. In the workload, a read-out requested 70 cycles before
symbol 1's last beat had its header on ``rpt_`` in the cycle in which the
decision first saw the symbol stored, and that round took 21,602 cycles from
the last beat to the last report word, against 17,512 without the read-out.
Request times from 100 to 20 cycles before the last beat were tried in steps
of 5. From 60 cycles on, the read-out waits behind the round. The ring clock
places the request only to within about 10 core cycles, so a read-out that
starts one to three cycles later was not tried.

Stored symbol. ``sym_valid`` at ``u_decision`` is first sampled high
16 cycles after the last beat for 273 RBs (the register changes one edge
earlier), and 426 and 484 cycles after the first beat for 1 and 40 RBs, where
the sequences are stored after the pilots. The specification gives about 15
cycles after the last beat.

Core reset. ``rst_n`` was driven low 0.25 ns and 0.75 ns after an
edge, with ``pilot_ready`` high and a read-out frame held on the port by
``report_ready`` low. Both ``pilot_ready`` and ``report_valid`` fell at the
third rising edge after the pin fell, behind the two plain flops of
``ifd_reset_sync`` and the output register. With ``report_ready`` high,
``report_valid`` was already low at the second edge, in the gap between two
read-out words.

RTL reading.

- ``report_ready`` enters the load enable of the report output registers with
  no register at the pin.
- ``dI`` and ``dQ`` reach 65,536 for ``yI = yQ = -32768`` and
  ``sI = sQ = -1``, and ``ifd_lane_despread`` keeps them in 18 bits.
- The ring node's byte index is a 2-bit counter that clears only while
  ``ring_in_valid`` is low, so back-to-back packets count modulo 4.
- On a restart, ``ifd_top_symbol`` forms the fresh mask as the replaced
  snapshot's fresh bits ORed with the hypotheses whose cell or port differs
  from that snapshot's.
- The status fields of the last round are loaded in the round controller's
  FINISH state, the cycle that issues the end command and starts the report.
- A beat outside a symbol is neither an open, a restart nor a continuation,
  so no framing error can be set by it.
- Control bit 1 is ``dirty``, a transfer in flight, or the core's
  synchronized request, which is held from a core reset until its transfer
  completes.

Changes
=======

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Document, section
     - Before
     - After
   * - interface specification, Pilot input
     - a symbol opens when a bank pair is free
     - and once the generators have finished the symbol before it
   * - design plan, Round schedule
     - a read-out delays a round by about 1,650 cycles, to near 19,200
     - a read-out takes 4,096 cycles, and the round ends near 21,600
   * - interface specification, Top ports, and integration notes, Ports
     - every top port is registered
     - every top port except ``report_ready``
   * - design plan, Correlate pass
     - ``dI``, ``dQ`` 17-bit signed
     - 18-bit signed
   * - interface specification, Configuration ring, Pilot input, Status
       word, Configuration transfer, Resets and Where requests meet;
       integration notes, Clocks
     - silent
     - back-to-back packets, fresh bits after a restart, when the round's
       status fields change, a beat outside a symbol, control bit 1 after a
       core reset, the ports at the assertion of ``rst_n``, when a symbol
       waits, stopping a clock
