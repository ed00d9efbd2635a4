=============================
Cheviot-OEC design review
=============================

The plan was reviewed before design work, from the requirements and the plan alone, by working
concrete cases through it. Every fault was reported with the case that shows it, and the plan was
then fixed. The revised plan was reviewed again in the same way. Fixes stand in the design plan and
the interface specification unless a row says otherwise.

A testbench run is named by its ``+test`` argument. Every run asserts the encode latency cap on
each message that meets its condition, so each run also covers the cap. Rows that name a script
or a flow run that does not exist yet say so.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 3 32 7 34 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Under sustained traffic a single stall left a beat queued in the skid RAM, and reading it
       back cost two cycles. A first beat of more than four operations, a register steal and a
       blocked order-table insert each added a cycle to a base of 8, so messages took 10 cycles.
       Five inserts to one bank behind 64 decode lookups stalled the encoder for about 60 cycles.
     - high
     - The out stage merges prices, sequence number, TKEEP and TLAST straight into the
       ``wire_out`` register, so the base is 7 cycles. A two-entry prefetch
       stage at the skid output keeps RAM reads off a first beat. Register accesses wait up to 16
       cycles before they steal one. Inserts wait in a buffer and never stall the encoder. The cap
       counts latency less queueing, and the worst case is 7 + 1 + 1 = 9. Design plan, Encode
       latency cap and Stall rules.
     - ``stalls``, ``registers`` and ``order_banks``. Goal ``bench_max_enc_latency_cycles`` of
       at most 9.
   * - 2
     - Back-to-back one-beat messages each read two words from the single-port header RAM, so
       each engine moved half a beat a cycle.
     - high
     - Header word 0 holds all that the first beat needs and is read once a message. Word 1 is
       read only when a repeating group begins, and its clash with the next header read costs one
       stated cycle. Design plan, Templates and Stall rules.
     - ``back_to_back`` and ``workload``. Goals ``bench_enc_beats_per_kcycle`` and
       ``bench_dec_beats_per_kcycle`` of at least 990.
   * - 3
     - An execution report with two fills in a beat, or a stop-limit order, holds two prices in
       one beat, but each engine had one scaler.
     - medium
     - Two scalers per engine. A beat takes one cycle for every two prices, rounded up, as a
       stated rule. Design plan, Units and Stall rules.
     - ``prices``, and the two-price messages of ``workload``.
   * - 4
     - ``host_out_tuser[15:8]`` was to be valid on every beat, but an overflow or unknown order in
       beat 5 of a report is found after beat 1 has left.
     - high
     - The status gathers over the message and is carried on its TLAST beat only, and is zero on
       the other beats. Design plan, Status.
     - ``faults``, with the fault in the last beat of 5-beat and 10-beat reports.
   * - 5
     - The skid buffer kept only data, last flag and byte count. Under back-pressure a queued
       message lost its session ID, took another session's sequence number and left on the wrong
       session.
     - high
     - Each beat's session is stored beside it, 15 bits a beat in flops. Design plan, Units.
     - ``backpressure`` on each output, with the session changing every message and the sequence
       numbers checked.
   * - 6
     - A core reset discarded messages whose sequence numbers were already written back, so the
       exchange saw a gap. An insert still buffered at the reset was lost while its order had
       left, so a later fill restored the previous occupant's fields.
     - high
     - A number commits when its message's TLAST beat is transferred and is forwarded until then.
       An insert reaches the RAM by its fourth cycle, before its message's first wire beat can
       leave. Design plan, Sequence numbers. Interface specification, Resets.
     - ``core_reset`` in mid-traffic, followed by a check of the session's next number and of a
       fill for an order sent just before the reset.
   * - 7
     - A register write of a session's expected inbound number was overwritten by the write-back
       of a message of that session already in flight.
     - medium
     - A register write becomes the session's newest value at once and cancels older write-backs.
       Design plan, Sequence numbers.
     - ``registers``, writing a session's numbers while its messages are in flight.
   * - 8
     - Decode lookups always won the order-table bank, so a stream of responses to one bank
       starved encode inserts and stalled the encoder without bound.
     - medium
     - An insert takes its bank in the first cycle that the bank has no lookup, and in its fourth
       cycle at the latest, when the lookup stalls instead. Inserts to different banks go in one
       cycle. Interface specification, Requests that meet on one resource.
     - ``order_banks``, with ``host_out`` back-pressure filling the decode skid buffer with
       lookups to one bank while the host sends orders to the same bank. Encode latency and
       restored fields checked.
   * - 9
     - Repair could use SLVT flops, which the kit update withdraws. Swapping one back to LVT costs
       about 18 ps at SS, more than the 30 ps margin leaves after the added capacitance. AOI and
       OAI cells of four or more inputs that exist in one drive only (AOI222xp33, OAI211xp5,
       OAI221xp5 and others) are withdrawn outright.
     - medium
     - Flops stay LVT, and synthesis maps logic to LVT alone, so SLVT comes only with repair. The
       ECO remaps the withdrawn single-drive cells. Design plan, Kit update margins and SLVT share.
     - The project's count of SLVT cells and flop Vt on every run (script not written yet). The
       ECO's count of withdrawn instances on the first routed database.
   * - 10
     - The southwest tap of the H-tree fell on the order-table and field-program macros.
     - low
     - Each tap stands in free rows at the centroid of its region's sinks. Design plan, Core
       clock (the plan for the clock-tree stage, not built yet).
     - The clock-tree run, with insertion and skew measured at every corner, and the sign-off
       clock checks.
   * - 11
     - A lockup latch between the ``reg_clk`` and ``clk`` parts of a chain works only if both
       clocks share one edge in shift.
     - low
     - In ``shift`` the tester drives both clocks from one source, in phase, and the shift
       constraints time them together. Interface specification, Scan.
     - The scan shift simulation through every chain (script not written yet), and sign-off
       timing in ``shift``.
   * - 12
     - The repeating-group walk was not bounded by TLAST, so a bad count could run into the next
       message.
     - low
     - The walk stops at the message's last byte, sends the entries before the faulty one and
       marks the message malformed. Design plan, Repeating groups.
     - ``groups``, with a count that runs past the end of the message.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 3 32 7 34 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - A host order with a mantissa of 5,000 and k = 6 into a 32-bit wire price gives
       5,000,000,000, above 4,294,967,295. Nothing said what the encoder does with an overflowed
       or otherwise faulty order.
     - high
     - The encoder reports the status in ``wire_out_tuser[15:8]`` on the TLAST beat, so
       ``wire_out_tuser`` is 16 bits. The MAC drops a message whose status is not zero, the
       message consumes no sequence number, and ``ENC_FAULTS`` counts it. Design plan, Status and
       Sequence numbers. Interface specification, Ports and Register map.
     - ``prices`` with this order, and ``faults`` for the other encode faults, each followed by
       the session's next number.
   * - 14
     - After a core reset in mid-message, the rest of the host message would be encoded as a new
       order, the cut wire message had no TLAST, and its sequence number had been committed at
       beat 0.
     - high
     - The stream neighbours see the same reset and restart at a first beat. The MAC drops a wire
       message cut short. Encode numbers commit at the TLAST transfer. Interface specification,
       Resets. Design plan, Sequence numbers.
     - ``core_reset`` in the middle of host and wire messages.
   * - 15
     - A core reset could repeat a register write of a sequence number that had completed in the
       core while its acknowledge was still crossing into ``reg_clk``. The session's number went
       back and a number was sent twice.
     - medium
     - The core side of the handshake is reset only by ``reg_rst_n``, synchronized to ``clk``.
       Interface specification, Resets.
     - ``core_reset`` with a sequence-number write completing as the reset arrives, and
       ``reg_reset``.
   * - 16
     - The decoder could not detect an unknown order, because nothing initialized or closed the
       order-table entries.
     - medium
     - Every entry has a valid bit, ``CONTROL`` bit 0 clears the table, and the host closes an
       entry by writing it through the register port. Design plan, Order table. Interface
       specification, Register map.
     - ``registers`` for the clear and entry writes, and ``faults`` for responses to cleared and
       closed entries.
   * - 17
     - Nine fields in the first 32 bytes need three program words, and a register steal adds a
       cycle, so a first beat could take 10 cycles against the cap of 9.
     - high
     - A template rule limits beat 0 to two program words and two prices, all within window A.
       The words of a template alternate between the two program RAMs. The worst case is
       7 + 1 + 1. Design plan, Template rules and Encode latency cap. Interface specification,
       Register map. The block does not check the rule, so it is the host's duty.
     - ``stalls``, with two-word first beats and register steals.
   * - 18
     - With the bank chosen by ``index[9:8]``, 200 sequential new orders all fall in bank 0 and
       block its decode lookups for about 200 cycles.
     - medium
     - The bank is ``index[1:0]`` and the row ``index[9:2]``, so consecutive indices use
       different banks. Design plan, Order table.
     - ``order_banks``, with sequential order indices against lookups: decode keeps 931 host beats
       per 1,000 cycles through a burst of 200 new orders at one per cycle.

Changes after the review
========================

These changes to the plan were made after the review, from trial synthesis, timing and the
testbench. None has had a review by people outside the design work.

* ``WINDOW_BYTES`` is 32, not 40 (trial synthesis), so a source field never crosses a 32-byte
  source beat boundary.
* ``wire_out_tuser`` carries the encode status (row 13).
* The order table's write buffer holds three inserts beside the incoming one, and inserts wait
  up to four cycles (row 8).
* Encode latency is measured less queueing, where queueing follows from the encoder's occupancy
  (design plan, Encode latency cap).
