====================================
Brampton-IFD interface specification
====================================

The block takes the demapped pilot REs of four antennas on a valid/ready
port on its west edge, sends one report frame per pilot symbol on a valid/ready
port on its east edge, and is configured through the chip's configuration
ring, also on the east edge. Inside, the four lanes and the decision
partition talk over registered buses that run in fixed cycles.

Top ports
=========

Every top port except ``report_ready`` is registered, with at most one buffer
between the pin and its register, and ``report_ready`` drives the load enable
of the report output registers. Budgets are the external delays at the ports
in the ``func`` mode. Scan ports are timed in the ``shift`` mode, in which every clock runs at 10 ns.

.. list-table:: ``ifd_top``
   :header-rows: 1
   :widths: 17 6 7 9 7 12 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     -
     - core clock, 1.000 ns
   * - ``rst_n``
     - in
     - 1
     -
     - west
     - asynchronous
     - core reset, active low
   * - ``pilot_valid``
     - in
     - 1
     - ``clk``
     - west
     - 0.45 ns in
     - a pilot beat is offered
   * - ``pilot_data``
     - in
     - 128
     - ``clk``
     - west
     - 0.45 ns in
     - one RE of each antenna, antenna ``a`` at ``[32a+31:32a]``, packed
       with I in ``[15:0]`` and Q in ``[31:16]``
   * - ``pilot_first``
     - in
     - 1
     - ``clk``
     - west
     - 0.45 ns in
     - first beat of a symbol
   * - ``pilot_last``
     - in
     - 1
     - ``clk``
     - west
     - 0.45 ns in
     - last beat of a symbol
   * - ``pilot_symbol``
     - in
     - 9
     - ``clk``
     - west
     - 0.45 ns in
     - symbol index in the frame, read with ``pilot_first``
   * - ``pilot_ready``
     - out
     - 1
     - ``clk``
     - west
     - 0.45 ns out
     - the block can take a beat
   * - ``report_valid``
     - out
     - 1
     - ``clk``
     - east
     - 0.50 ns out
     - a report word is offered
   * - ``report_first``
     - out
     - 1
     - ``clk``
     - east
     - 0.50 ns out
     - header of a frame
   * - ``report_last``
     - out
     - 1
     - ``clk``
     - east
     - 0.50 ns out
     - last word of a frame
   * - ``report_data``
     - out
     - 64
     - ``clk``
     - east
     - 0.50 ns out
     - report word
   * - ``report_ready``
     - in
     - 1
     - ``clk``
     - east
     - 0.50 ns in
     - the DSP memory takes a word
   * - ``ring_clk``
     - in
     - 1
     -
     - east
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - east
     - asynchronous
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - east
     - 4.0 ns in
     - a ring byte arrives
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - east
     - 4.0 ns in
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - east
     - 4.0 ns out
     - a ring byte leaves
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - east
     - 4.0 ns out
     - ring byte, 0 while ``ring_out_valid`` is low
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - shift
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - held 0 in ``func``
     - test enable of all clock gates
   * - ``scan_in``
     - in
     - 9
     -
     - north
     - shift
     - chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - north
     - shift
     - chain outputs, as ``scan_in``

Pilot input
===========

A beat is transferred at a rising edge of ``clk`` at which ``pilot_valid`` and
``pilot_ready`` are both high. While ``pilot_ready`` is low you hold the beat.
``pilot_ready`` is registered, and a two-entry skid buffer takes the beat of the
cycle in which it falls, so no beat is lost or taken twice. ``pilot_ready`` is
low in core reset and until the core holds a valid configuration copy.
Otherwise it is high unless the skid buffer cannot take two more beats.

A beat with ``pilot_first`` opens a symbol and carries its ``pilot_symbol``.
The symbol opens when its first beat leaves the skid buffer for a bank pair
that is free in all four lanes and in the sequence store, and once the sequence
generators have finished the symbol before it, about 420 + 1.5 x ``rb_count``
cycles after that symbol's first beat. Bank pairs are used alternately,
starting with pair 0 after a core reset. When the symbol opens,
the top takes its configuration snapshot, which holds all configuration
values and the fresh mask. The snapshot stays with the bank pair and is used for
the symbol's length, its sequences, its round, its report and its table
update.

The symbol has exactly ``3 x rb_count`` beats, with ``rb_count`` from the
snapshot, and the beat with index ``3 x rb_count - 1`` closes it.
``pilot_last`` must be high on the closing beat and low on all other beats.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Beat
     - Outcome
   * - ``pilot_last`` on a beat that does not close the symbol, or missing on
       the closing beat
     - the framing error is set, and the count still closes the symbol
   * - ``pilot_first`` inside a symbol
     - the framing error is set, and the symbol restarts with this beat, its
       ``pilot_symbol`` and a new snapshot, in the same bank pair. The new
       snapshot's fresh bits are those of the one it replaces and those of
       every hypothesis whose cell or port differs between the two.
   * - any beat outside a symbol (after a core reset until ``pilot_first``,
       or after a closing beat)
     - taken and dropped, with no framing error whatever its ``pilot_last``

The framing error is control register bit 2 (see `Registers`_). It is sticky
and is cleared by a core reset.

Symbols must be at least 24,000 cycles apart, counted from the last beat of one
to the last beat of the next. At this spacing each round starts as soon as its
symbol is stored. The round limit is given in *Brampton-IFD design plan*,
section Round schedule.

Report output
=============

``report_valid``, ``report_first``, ``report_last`` and ``report_data`` come
from registers whose load enable is ``report_ready or not report_valid``. A
word is transferred in every cycle in which ``report_valid`` and
``report_ready`` are both high. ``report_ready`` may stay low for any number of
cycles. ``report_valid`` is low in core reset.

Two kinds of frame leave on this port, told apart by bits ``[63:62]`` of the
header. ``report_first`` is high on the header and ``report_last`` on the final
word. A core reset can cut a frame, and the DSP memory drops a frame that a new
header interrupts.

Report frame
------------

A report frame follows each round. It has a header and, for each cancelled
hypothesis in cancel order, one record word and five bitmap words, so 1 to 49
words.

.. list-table:: Report header
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Content
   * - ``[8:0]``
     - symbol index (``pilot_symbol`` of the symbol)
   * - ``[12:9]``
     - iterations, the number of cancels (0 to 8)
   * - ``[28:13]``
     - detected mask, bit ``h`` set when hypothesis ``h`` was cancelled
   * - ``[31:29]``
     - 0
   * - ``[61:32]``
     - final ``R >> 4``, with ``R`` after the last cancel, else the ``R`` of
       the last correlate pass, and 0 if no pass ran
   * - ``[63:62]``
     - 0 (report frame)

.. list-table:: Record word
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Content
   * - ``[3:0]``
     - hypothesis ``h``
   * - ``[6:4]``
     - iteration index (0 to 7)
   * - ``[7]``
     - 0
   * - ``[16:8]``
     - number of RBs with ``b_k = 1``
   * - ``[31:17]``
     - 0
   * - ``[63:32]``
     - ``T_h >> 2``, the statistic with which ``h`` was selected

The five bitmap words follow the record word. Bit ``i`` of bitmap word ``j``
(0 to 4) is ``b_(64j + i)``, the per-RB test of RB ``64j + i``, and bits beyond
``nRB`` are 0.

Read-out frame
--------------

A read-out frame carries the whole per-RB power-average table. It has 1,639
words.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Content
   * - header
     - ``[8:0]`` = 273, ``[63:62]`` = 1, other bits 0
   * - ``1 + 2g``, ``2 + 2g``
     - table word ``g = 3k + j`` for ``k`` = 0 to 272 and ``j`` = 0 to 2, in
       that order, low 64 bits first

Entry ``h`` of RB ``k`` (24 bits) lies at bits ``[24h+23 : 24h]`` of the
384-bit record formed by the RB's three table words, word ``j`` holding bits
``[128j+127 : 128j]``.

Configuration ring
==================

The block is one node of the chip's daisy-chained ring. A packet is 4 bytes
on consecutive ``ring_clk`` cycles with ``ring_in_valid`` high. The byte
counter restarts whenever ``ring_in_valid`` is low. Packets may follow each
other with ``ring_in_valid`` held high, and the byte count then runs modulo 4.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Content
   * - 0
     - hop count
   * - 1
     - ``{write, addr[6:0]}``
   * - 2
     - ``data[15:8]``
   * - 3
     - ``data[7:0]``

A byte that arrives in ``ring_clk`` cycle ``n`` leaves on ``ring_out_`` in
cycle ``n + 2``. Byte 0 leaves as 0xFF if it was 0 or 0xFF, and otherwise as its
value minus 1. A packet with hop count 0 is for this node. Its write updates
the register when byte 3 arrives, and its read replaces bytes 2 and 3 with the
register's value, so a read in the packet after a write returns the written
value. Other packets pass unchanged except for byte 0.

Registers
---------

All registers are 16 bits. Bits not listed read 0. An address not listed reads
0 and ignores writes, and writes to read-only registers are ignored. A
register reads back the value written, and the clamps below apply to the value
used.

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 12 42

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - identity
     - ``[15:0]``
     - 0x1FD1
     - read only
   * - 0x01
     - control
     - ``[3:0]``
     -
     - a write with bit 0 = 1 requests a table read-out, reads as below
   * - 0x02
     - status low
     - ``[15:0]``
     -
     - ``stat_word[15:0]``, read only
   * - 0x03
     - status high
     - ``[15:0]``
     -
     - ``stat_word[31:16]``, read only
   * - 0x04
     - ``thr_wb``
     - ``[15:0]``
     - 0x0040
     - wideband threshold
   * - 0x05
     - ``thr_rb``
     - ``[15:0]``
     - 0x2000
     - per-RB threshold
   * - 0x06
     - mask
     - ``[15:0]``
     - 0xFFFF
     - hypothesis ``h`` enabled when bit ``h`` is 1
   * - 0x07
     - ``rb_count``
     - ``[8:0]``
     - 273
     - RBs per symbol, 0 or more than 273 used as 273
   * - 0x08
     - ``iter_limit``, ``avg_shift``
     - ``[3:0]``, ``[10:8]``
     - 8, 6
     - cancels per round, 0 or more than 8 used as 8, and ``alpha`` of the
       power average
   * - 0x10 + ``h``
     - hypothesis ``h``
     - ``[9:0]``, ``[10]``
     - ``h >> 1``, ``h & 1``
     - ``cell(h)`` and ``port(h)``, for ``h`` = 0 to 15

.. list-table:: Control register, read
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Meaning
   * - 0
     - core in reset
   * - 1
     - configuration transfer pending
   * - 2
     - framing error, sticky, cleared by a core reset
   * - 3
     - read-out requested and not yet started

Status word
-----------

The decision's status word is refreshed continuously and read through
registers 0x02 and 0x03. The two halves are read by separate packets, so they
can come from different updates. It reads 0 in core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Meaning
   * - 0
     - round running
   * - 1
     - report or read-out being sent
   * - 2
     - decay sweep or table clear running
   * - ``[6:3]``
     - cancels of the last completed round
   * - ``[22:7]``
     - detected mask of the last completed round
   * - ``[26:23]``
     - rounds completed, modulo 16
   * - 27
     - lane lockstep error, sticky (the four lanes' ``res_valid``,
       ``res_kind`` or ``res_last`` differed in a cycle)
   * - 28
     - the last completed round ended at the iteration limit
   * - 29
     - a round ended at the iteration limit since the last core reset,
       sticky. Respin only, tied low in the base revision.
   * - ``[31:30]``
     - spare, tied low

At the decision's ``stat_word`` port, bit 0 is 1 from the cycle after a round's
start command is on ``cmd_`` up to and including the cycle in which the
round's end command is on ``cmd_``. Bits ``[6:3]``, ``[22:7]``, ``[26:23]``
and 28 change when the decision issues the round's end command, before the
round's report frame is sent.

In the respin, bit 29 is set in the same core cycle as bit 28 by a round that
ends at the iteration limit. Later rounds, ring resets and status reads leave it
set, and only a core reset clears it. The ring registers hold the status of
the last completed transfer, so a read in the cycle in which the bit is set
returns the previous status. The new status reaches the ring registers within
about 10 ring cycles, and a read of register 0x03 that shows bit 29 newly set
also shows bit 28 and the round count of the same round.

Configuration transfer
----------------------

The ring side copies its whole register set, with a pending read-out
request, into a hold register and passes it to the core by a four-phase
request and acknowledge through two-flop synchronizers. It does so whenever a
write has changed the set or the core asks for it. The core asks from a core
reset until its first completed transfer. A write made while a transfer is in
flight is sent by the next transfer, and the core always receives a whole set.
Control bit 1 is set from a write that changes the set until the transfer that
carries it is complete. It is also set from a core reset until the transfer
that the core asks for is complete. Before you rely on a write, read the
control register until bit 1 is 0. A write of the value a register already holds starts no
transfer. Status returns to the ring side the same way, continuously.

Lane ports
==========

Every partition port is registered at its pin, with at most one buffer between
pin and register, and is budgeted at 0.60 ns input or output delay at its own
level. The check that counts is flat timing across the hierarchy. Edges are
given for the lane at R0, as placed for ``u_lane0``.

.. list-table:: ``ifd_lane``
   :header-rows: 1
   :widths: 14 6 7 7 15 9 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south, middle
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south, west end
     - 0.60 ns
     - core reset, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south, west end
     - shift
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - south, west end
     - held 0 in ``func``
     - clock-gate test enable
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - south, west end
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - south, west end
     - shift
     - chain outputs
   * - ``pil_valid``
     - in
     - 1
     - ``clk``
     - south, middle
     - 0.60 ns
     - a pilot RE of this antenna
   * - ``pil_data``
     - in
     - 32
     - ``clk``
     - south, middle
     - 0.60 ns
     - the RE, packed
   * - ``pil_first``
     - in
     - 1
     - ``clk``
     - south, middle
     - 0.60 ns
     - first RE of a symbol
   * - ``pil_last``
     - in
     - 1
     - ``clk``
     - south, middle
     - 0.60 ns
     - last RE of a symbol
   * - ``pil_bank``
     - in
     - 1
     - ``clk``
     - south, middle
     - 0.60 ns
     - bank pair of the symbol, stable through the symbol
   * - ``pil_busy``
     - out
     - 2
     - ``clk``
     - south, middle
     - 0.60 ns
     - bit ``p`` high while bank pair ``p`` holds or receives a symbol
   * - ``seq_valid``
     - in
     - 1
     - ``clk``
     - south, middle
     - 0.60 ns
     - a sequence word is on ``seq_data``
   * - ``seq_data``
     - in
     - 64
     - ``clk``
     - south, middle
     - 0.60 ns
     - sequence word
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - south, east end
     - 0.60 ns
     - a command
   * - ``cmd_kind``
     - in
     - 2
     - ``clk``
     - south, east end
     - 0.60 ns
     - command kind
   * - ``cmd_bank``
     - in
     - 1
     - ``clk``
     - south, east end
     - 0.60 ns
     - bank pair
   * - ``cmd_group``
     - in
     - 2
     - ``clk``
     - south, east end
     - 0.60 ns
     - hypothesis group of a correlate pass
   * - ``cmd_hyp``
     - in
     - 4
     - ``clk``
     - south, east end
     - 0.60 ns
     - hypothesis of a cancel pass
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - south, east end
     - 0.60 ns
     - a result word
   * - ``res_kind``
     - out
     - 1
     - ``clk``
     - south, east end
     - 0.60 ns
     - 0 power or wideband word, 1 per-RB estimate power
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - south, east end
     - 0.60 ns
     - last word of the pass
   * - ``res_data``
     - out
     - 32
     - ``clk``
     - south, east end
     - 0.60 ns
     - the word

Pilot bus
---------

``pil_first`` starts writing RE 0 of bank pair ``pil_bank``, and each beat
stores the next RE. ``pil_last`` marks RE ``3 x nRB - 1``, and the lane records
``nRB`` for that bank pair. The top drives ``pil_last`` from its count, so the
recorded ``nRB`` equals the snapshot's ``rb_count``. Each RE is in the SRAM
within 4 cycles after its beat. A ``pil_first`` beat while a symbol is being
written restarts the symbol. ``pil_busy[p]`` rises within 2 cycles of the
``pil_first`` beat and falls within 2 cycles after the end command for ``p``.

Commands
--------

A command is valid for one cycle. Fields that its kind does not use are 0.
All four lanes respond in the same cycles, and the decision issues a pass only
after the previous pass's ``res_last``.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Kind
     - Command
     - Effect in the lane
   * - 0
     - start of round
     - none
   * - 1
     - correlate pass
     - correlates group ``cmd_group`` over the symbol in ``cmd_bank``
   * - 2
     - cancel pass
     - cancels hypothesis ``cmd_hyp`` in place in ``cmd_bank``
   * - 3
     - end of round
     - releases bank pair ``cmd_bank``

A pass uses the ``nRB`` recorded for ``cmd_bank``.

Sequence bus
------------

If a pass command is on the lane's ``cmd_`` ports in cycle ``t``, sequence word
``w`` (0 to ``nW - 1``) is on ``seq_`` in cycle ``t + 4 + w`` with
``seq_valid`` high. ``seq_valid`` is low otherwise. The top's sequence store
drives the same words to all four lanes.

Result words
------------

``res_kind``, ``res_last`` and ``res_data`` are meaningful only while
``res_valid`` is high.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pass
     - Words on ``res_``
   * - correlate
     - ``N + 1`` words on consecutive cycles, all kind 0: ``Rlane``, then
       ``W`` of correlator ``c`` = 0 to ``N - 1`` (hypothesis
       ``cmd_group x N + c``, 0 if that index is 16 or more), with
       ``res_last`` on the last ``W``
   * - cancel
     - ``q_k`` for ``k`` = 0 to ``nRB - 1`` in ascending order, kind 1, never
       more than two in any three consecutive cycles, then the new ``Rlane``,
       kind 0, with ``res_last``. Every write-back is complete before
       ``res_last``.
   * - start, end
     - none

Decision ports
==============

.. list-table:: ``ifd_decision``
   :header-rows: 1
   :widths: 17 6 7 7 9 9 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - 0.60 ns
     - core reset, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - west
     - shift
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - held 0 in ``func``
     - clock-gate test enable
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - west
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - west
     - shift
     - chain outputs
   * - ``res_valid``
     - in
     - 4
     - ``clk``
     - west, east
     - 0.60 ns
     - lane ``a`` at bit ``a``, lanes 0 and 2 west, 1 and 3 east
   * - ``res_kind``
     - in
     - 4
     - ``clk``
     - west, east
     - 0.60 ns
     - as ``res_valid``
   * - ``res_last``
     - in
     - 4
     - ``clk``
     - west, east
     - 0.60 ns
     - as ``res_valid``
   * - ``res_data``
     - in
     - 128
     - ``clk``
     - west, east
     - 0.60 ns
     - lane ``a`` at ``[32a+31:32a]``
   * - ``cmd_w_valid``, ``cmd_w_kind[1:0]``, ``cmd_w_bank``,
       ``cmd_w_group[1:0]``, ``cmd_w_hyp[3:0]``
     - out
     - 10
     - ``clk``
     - west
     - 0.60 ns
     - command to ``u_lane0`` and ``u_lane2``
   * - ``cmd_e_valid``, ``cmd_e_kind[1:0]``, ``cmd_e_bank``,
       ``cmd_e_group[1:0]``, ``cmd_e_hyp[3:0]``
     - out
     - 10
     - ``clk``
     - east
     - 0.60 ns
     - command to ``u_lane1``, ``u_lane3`` and the sequence store, from its
       own registers, equal to ``cmd_w_``
   * - ``sym_valid``
     - in
     - 1
     - ``clk``
     - east
     - 0.60 ns
     - a stored symbol waits
   * - ``sym_bank``
     - in
     - 1
     - ``clk``
     - east
     - 0.60 ns
     - its bank pair
   * - ``sym_index``
     - in
     - 9
     - ``clk``
     - east
     - 0.60 ns
     - its ``pilot_symbol``
   * - ``sym_readout``
     - in
     - 1
     - ``clk``
     - east
     - 0.60 ns
     - a table read-out is requested
   * - ``cfg_thr_wb``, ``cfg_thr_rb``, ``cfg_mask``, ``cfg_fresh``
     - in
     - 16 each
     - ``clk``
     - east
     - 0.60 ns
     - the waiting symbol's snapshot
   * - ``cfg_rb_count``
     - in
     - 9
     - ``clk``
     - east
     - 0.60 ns
     - 1 to 273
   * - ``cfg_iter_limit``
     - in
     - 4
     - ``clk``
     - east
     - 0.60 ns
     - 1 to 8
   * - ``cfg_avg_shift``
     - in
     - 3
     - ``clk``
     - east
     - 0.60 ns
     - ``alpha``
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - east
     - 0.60 ns
     - a report word
   * - ``rpt_first``
     - out
     - 1
     - ``clk``
     - east
     - 0.60 ns
     - header of a frame
   * - ``rpt_last``
     - out
     - 1
     - ``clk``
     - east
     - 0.60 ns
     - last word of a frame
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - east
     - 0.60 ns
     - the word
   * - ``rpt_credit``
     - in
     - 1
     - ``clk``
     - east
     - 0.60 ns
     - one pulse per word that has left the top's report buffer
   * - ``stat_word``
     - out
     - 32
     - ``clk``
     - east
     - 0.60 ns
     - status word

Symbols and rounds
------------------

``sym_valid`` is held until the decision's start command for ``sym_bank``
appears on ``cmd_e_``. ``sym_index`` and ``cfg_`` are valid while ``sym_valid``
is high, and the decision copies them when the round starts. When the decision
is idle (no round, report, sweep, clear or read-out running) and ``sym_valid``
is high, it issues the start command and then the round's passes. The round
ends with the end command, the report frame on ``rpt_`` and the decay sweep.

A read-out starts only when the decision is idle, ``sym_valid`` is low and
``sym_readout`` is high. ``sym_readout`` is held until the read-out header
leaves on ``rpt_``.

The decision's turnaround is specified in *Brampton-IFD design plan*, section
Decision turnaround.

Report bus
----------

``rpt_`` carries the frames of `Report output`_, at most one word per cycle.
The decision starts with 8 credits after a core reset, spends one for each word
it sends and regains one with each ``rpt_credit`` pulse. The top's report
buffer holds 8 words.

Resets
======

Each reset alone has these effects. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - core (``rst_n``)
     - aborts the round, empties the bank state of the lanes and the sequence
       store, flushes the report writer, holds ``pilot_ready`` and
       ``report_valid`` low, clears the decision's table after it ends, and
       invalidates the core's configuration copy until the first transfer
       that the ring starts after the reset. The ring keeps forwarding,
       control bit 0 reads 1, and the status word reads 0.
   * - ring (``ring_rst_n``)
     - holds ``ring_out_valid`` low, drops the bytes that arrive, and resets
       the ring registers to their reset values. The core keeps its
       configuration copy, so the registers can read differently from what
       the core uses until a ring write that changes a register transfers the
       whole new set. A read-out request that has not reached the core is
       lost.

An assertion of ``rst_n`` reaches the logic at the second rising edge of
``clk`` after the pin falls. ``pilot_ready`` and ``report_valid`` fall at the
third rising edge, and a pilot beat taken before then is dropped with its
symbol.

Both top resets are released through a synchronizer, so each ends some
cycles after its pin rises. The ring reset ends at the 7th rising edge of
``ring_clk`` after ``ring_rst_n`` rises. A byte that the ring port samples at
one of these 7 edges is dropped, and the byte sampled at the 8th edge, in the
first ``ring_clk`` cycle after the reset, is taken as byte 0. If
``ring_rst_n`` rises close to a rising edge, the synchronizer can take the
rise one edge later, and the reset then ends one cycle later.

The partitions register ``rst_n`` at their pin, so a partition's reset ends
one cycle after its ``rst_n`` rises. An input in the cycle in which ``rst_n``
first reads high is dropped, and an input in the next cycle is taken. After a
core reset the decision clears its table (status bit 2) before it starts a
round or a read-out.

Core reset during a configuration transfer
------------------------------------------

The core holds ``config_acknowledge`` high for the whole core reset, and its
synchronizer for ``config_request`` is not reset, so it reads the true level
as soon as the reset ends. After the reset the core copies a set only on a
request that it sees rise while its acknowledge is low. A request raised
before the reset, or early in it, is still high or already closed when the
reset ends, so the core never takes a set that was in flight when the reset
started. The ring loads its hold register when it raises a request, and the
set that the core takes after the reset is the whole ring set of that moment.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Handshake when the core reset starts
     - Outcome
   * - idle
     - The ring sees the core ask and may launch the old set. It drops that
       request when the held acknowledge arrives and waits for the
       acknowledge to fall after the reset, then sends the set again.
   * - request high, not yet acknowledged
     - The ring drops the request on the held acknowledge. If the reset ends
       before that, the core reads the request high, keeps its acknowledge
       high and copies nothing, so the handshake closes and the ring sends the
       set again.
   * - request and acknowledge high
     - The core loses the copy that it took. The handshake closes as in the
       previous row, and the ring sends the set again.
   * - request low, acknowledge not yet seen low by the ring
     - The acknowledge rises again, the ring waits for it to fall after the
       reset, and then sends the set again.

Ring writes made during the core reset set the transfer pending (control
bit 1) and enter the set that is sent after the reset. A write whose last
byte arrives less than one ``ring_clk`` cycle before the core reset ends can
miss that set and follow in the next transfer. A read-out request carried by a
transfer that the core does not copy is lost, as is one that had reached the
core. A ring reset lasts far longer than the core takes to lower its
acknowledge after the request falls, so a handshake cut by a ring reset is
closed by the time the ring leaves reset.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - ring write during a round
     - The round keeps the snapshot taken when its symbol opened. The write
       applies to the first symbol that opens after its transfer completes.
       A symbol never mixes old and new values.
   * - ring write while a transfer is in flight, or several writes in a row
     - The next transfer carries the newest whole set, and the core may never
       see the sets in between.
   * - table read-out requested while a symbol waits or a round runs
     - A symbol waits from the later of about 15 cycles after its last beat
       and about 420 + 1.5 x ``rb_count`` cycles after its first beat, when
       its pilots and its sequences are both stored. The round, its report
       and its sweep go first. The read-out starts when the decision is idle
       and no symbol waits.
   * - symbol stored while a read-out runs
     - The read-out completes, then the round starts.
   * - read-out requested again before it has started
     - One read-out (control bit 3 stays set). A request made after the
       header has left gives a second read-out.
   * - ``report_ready`` low (back-pressure)
     - The output registers hold their word, the report buffer fills and the
       decision stops when its credits run out. The sweep and the next round
       wait for the frame to leave ``rpt_``. Pilots are still taken into a
       free bank pair. No word is lost or repeated. The round limit assumes
       ``report_ready`` high.
   * - symbol offered while both bank pairs are busy, or before the symbol
       ahead has its sequences
     - The first beat waits in the skid buffer and ``pilot_ready`` falls. The
       symbol opens, with its snapshot, when the end command frees a pair and
       the sequence generators have finished the symbol ahead. No beat is
       lost or repeated.
   * - pilot beat in the first cycle after a core reset ends
     - Not taken, because ``pilot_ready`` stays low until the core holds a
       valid configuration copy.
   * - pilot beat in the first cycle after a ring reset ends
     - Taken as usual. The ring reset does not touch the core.
   * - ring packet in the first ``ring_clk`` cycle after a ring reset ends
     - Taken as byte 0 of a packet and handled as usual. This is the byte
       sampled at the 8th rising edge of ``ring_clk`` after ``ring_rst_n``
       rises, and the byte one edge earlier is dropped. A packet cut by the
       ring reset is not recovered, and bytes that follow the reset with
       ``ring_in_valid`` still high count from byte 0.
   * - ring packet during a core reset or in the first cycle after it ends
     - Handled as usual. A write enters the transfer that the core requests.
   * - configuration written during a core reset
     - Kept by the ring registers and transferred, with the whole set, when
       the core asks after its reset ends. ``pilot_ready`` stays low until
       that transfer is complete.
   * - lanes that disagree on ``res_valid``, ``res_kind`` or ``res_last``
     - Status bit 27 is set and stays set until a core reset.
   * - status read or ring reset while status bit 29 is set (respin)
     - Bit 29 stays set. After a ring reset the status registers read 0 until
       the next status transfer, a few ring cycles later, and then show bit 29
       again.
