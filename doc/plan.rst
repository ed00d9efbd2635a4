=======================
Cheviot-OEC design plan
=======================

Cheviot-OEC is the binary order-entry codec of the trading NIC. It encodes host orders into the
exchange's binary template messages and decodes the exchange's responses for all order
sessions. It is one flat block in ASAP7, closed at 900 MHz at the slow corner (SS, 0.63 V,
100 C), with about 52,000 standard-cell instances and 20 SRAM macros. After sign-off it is
carried through the late kit update by an ECO on the signed-off database.

The ports, registers and the outcome of every request that can meet another on one resource are
in the Cheviot-OEC interface specification. This document covers the function, the units, the
pipelines, the memories and the physical plan.

Messages
========

Every message on every stream is a sequence of 32-byte beats. Byte ``i`` of a beat is
``tdata[8*i+7:8*i]``. TKEEP is all ones on every beat but the TLAST beat, where it covers the
bytes ``0`` to ``n-1`` of that beat (``n`` from 1 to 32). A message is at most 64 beats
(2,048 bytes) long. Integers are little-endian. The session ID of a message is ``tuser[7:0]``
of its first beat. It is repeated on every output beat.

Every source message starts with a four-byte header:

============ ============ ==========================================================
bytes        field        use
============ ============ ==========================================================
0 to 1       length       message length in bytes, not read by the block
2 to 3       template ID  selects the template; 64 and above is an unknown template
============ ============ ==========================================================

A host order that opens an order-table entry (a template with an ``ORDER`` operation) also
carries these fields at fixed places in its first beat:

============ ================ ===========================
bytes        field            stored in the order table
============ ================ ===========================
4 to 5       order index      selects the entry, 0 to 1,023
8 to 15      host identifier  64 bits
16 to 19     price mantissa   32 bits
20 to 22     quantity         24 bits
============ ================ ===========================

Templates
=========

Each direction has 64 templates. A template is a header of two 64-bit words and a field
program of up to eight 128-bit words, each holding four 32-bit field operations. The output
message is built beat by beat. Every byte of an output beat that no operation writes is zero.

Header word 0
-------------

========= ============ =================================================================
bits      field        meaning
========= ============ =================================================================
0         valid        0 makes the template unknown
12:1      length       output bytes of the fixed part, 1 to 2,048
16:13     words        program words of the fixed part, 1 to 8
24:17     chain        bit ``w`` set: word ``w+1`` holds more operations for the beat of word ``w``
25        group        decode only: the message ends in a repeating group (header word 1)
63:26     (zero)
========= ============ =================================================================

The fixed part has ``ceil(length / 32)`` beats. Word 0 belongs to beat 0, and word ``w+1``
belongs to the beat of word ``w`` when ``chain[w]`` is set, else to the next beat. A beat that
no word reaches is all zero. The last fixed beat's TKEEP covers ``length mod 32`` bytes (32 when
that is 0) when it ends the message.

Header word 1 (decode group descriptor)
---------------------------------------

========= ============ ============================================================
bits      field        meaning
========= ============ ============================================================
10:0      offset       wire byte offset ``G`` of the group header
13:11     entry word   program word that holds the operations of one entry
63:14     (zero)
========= ============ ============================================================

Field operation
---------------

========= ============ =================================================================
bits      field        meaning
========= ============ =================================================================
2:0       kind         0 ``NOP``, 1 ``COPY``, 2 ``PRICE``, 3 ``SEQ``, 4 ``ORDER``; 5 to 7 act as ``NOP``
4:3       size         field length: 0 one byte, 1 two, 2 four, 3 eight
7:5       exponent     ``k`` of a price, 0 to 6; 7 acts as 0
9:8       (zero)
20:10     src          source byte offset (in a group entry, from the entry's first byte)
31:21     dst          output byte offset (in a group entry, within the entry's host beat)
========= ============ =================================================================

Operation ``n`` of a word is bits ``32*n+31:32*n``. Where two operations write one byte, the
higher-numbered operation of the later word wins. Bytes of a field that fall outside the beat
of its word are dropped. ``SEQ`` writes the 32-bit number and encode ``ORDER`` the order index,
each zero-extended to the field's size. A ``words`` value of 0 acts as 1 and one above 8 as 8,
and words that map past the fixed part are not run. A source fault (below) marks the message
malformed even where the field's bytes are later overwritten or dropped.

========= ======================================================================================
kind      encode                                      decode
========= ======================================================================================
NOP       nothing                                     nothing
COPY      ``size`` bytes from ``src`` to ``dst``      the same
PRICE     the 32-bit mantissa at ``src`` times ``10^k``, low ``size`` bytes at ``dst``; overflow when the product needs more than ``size`` bytes
SEQ       the session's outbound sequence number,     the ``size`` bytes at ``src`` are the received number
          low ``size`` bytes at ``dst``               (zero-extended); they are copied to ``dst`` and checked
ORDER     the order index (bytes 4 to 5), low         the ``size`` bytes at ``src`` are the client order ID
          ``size`` bytes at ``dst``; opens the entry  (zero-extended); copied to ``dst``, looked up, restored
========= ======================================================================================

Template rules
--------------

The host loads templates that keep these rules. The block does not check them, except where a
status bit is named.

* ``SEQ`` and ``ORDER`` stand in the words of output beat 0, at most one of each.
* A decode template's ``ORDER`` field and ``SEQ`` field lie in the first wire beat.
* Output beat 0 of an encode template has at most two words, at most two prices, and every
  source within window A of beat 0 (so the latency cap holds).
* A group entry word holds at most four operations, with sources inside the entry
  (``src + size <= block length``) and destinations inside its host beat.
* A decode template with a group has a fixed part that is a whole number of beats.
* A ``PRICE``, ``SEQ`` or ``ORDER`` field lies within one output beat, and its source within one
  window. With the 32-byte window (no tail) a source field never crosses a 32-byte source beat
  boundary, so a copy that would is split into two fields.

Source window
-------------

The byte-lane crossbar of each engine reads a window of ``WINDOW_BYTES`` source bytes. It was
planned at 40 and set to 32 after the trial synthesis, so the tail ``T = WINDOW_BYTES - 32`` is
0. For output beat ``j`` of the fixed part:

* window A covers source bytes ``32*j - T`` to ``32*j + 31``;
* window B covers source bytes ``32*j + 32 - T`` to ``32*j + 63``.

A field whose source bytes lie in window A is gathered in the beat's first cycle. One that
needs window B is gathered in a second cycle. A source that lies in neither window reads as
zero and marks the message malformed. A source that runs past the last byte of the source
message marks the message malformed, and its bytes past the end read as zero. Its bytes before
the end are left unspecified, because the decoder zeroes them and the encoder need not, so the
testbench checks only fields that lie wholly past the end. Source bytes before byte 0 read as zero.

Repeating groups (decode)
-------------------------

A decode template with ``group`` set ends in one repeating group. At wire offset ``G`` stand
the block length ``BL`` (bytes ``G`` to ``G+1``) and the count ``N`` (bytes ``G+2`` to
``G+3``). Entry ``i`` starts at ``G + 4 + i*BL``. The walk places the window at each entry's
first byte in turn, so the next window offset is the current one plus ``BL``. Each entry
becomes one full 32-byte host beat after the fixed part, built by the four operations of the
entry word.

The group is malformed when ``BL`` is 0 or above 32, when ``N`` is above 63, or when the
group header or an entry runs past the message's last byte. The walk stops there: entries
before the faulty one are sent, and the message is marked malformed. A count of 0 sends the
fixed part alone. When the walk stops early or the count is 0, TLAST and the status go on the
last beat already produced. An entry takes one pass, plus one for its third and fourth prices.

The walk only moves forward through the source. It starts at the source beat of the last fixed
beat that runs a word, so a group header that starts before that beat is a faulty group: no
entries are sent and the message is malformed.

Order table
===========

The order table holds 1,024 entries of 128 bits, one for each order index. Bank ``index[1:0]``
and row ``index[9:2]`` select the word, so consecutive indices use different banks.

=========== ================ ==========================
bits        field            written from
=========== ================ ==========================
63:0        host identifier  host bytes 8 to 15
95:64       price mantissa   host bytes 16 to 19
119:96      quantity         host bytes 20 to 22
125:120     template         host template ID [5:0]
126         (zero)
127         valid            1 on an insert
=========== ================ ==========================

An encode message whose template holds an ``ORDER`` operation in the words of beat 0 inserts
its entry once, when that word reaches the decode stage, whatever status the message later gets. An order index of 1,024
or more inserts nothing and marks the message malformed. The decoder looks up the client order
ID of a response. An ID of 1,024 or more, or an entry whose valid bit is 0, is an unknown order.
A found entry is restored into host beat 0: host identifier at bytes 8 to 15, price at 16 to 19,
quantity at 20 to 22 and template at byte 23, over whatever the operations put there. An unknown
order leaves bytes 8 to 23 zero.

Power-up leaves every RAM random: template headers (valid bits included), field programs,
sequence numbers and the order table. Before traffic the host loads every template and sequence
number that it will use and clears the order table through the CONTROL register. An entry stays valid until the host overwrites it by a new order of the same
index, or writes it through the register port. No response closes an entry, because only the
host knows which response is an order's last.

Sequence numbers
================

Each engine keeps one 32-bit number for each of the 256 sessions: the next outbound number on
encode and the next expected inbound number on decode.

* Encode. A message with a ``SEQ`` field carries the session's number as it stands after every
  earlier message of the session has been transferred or discarded, and after every register
  write of that number made before the message's first beat reached the out stage. The number
  plus one is committed when the message's TLAST beat is transferred with a status of zero. Only
  a message that has a ``SEQ`` field commits. A message sent with a fault status, or discarded by
  a core reset, consumes no number.
* Decode. The received number is compared with the expected one. A difference in the low 32
  bits, or a non-zero received byte above them, sets the gap status. The expected number then
  becomes the low 32 bits of the received number plus one, gap or not, committed when the
  message's TLAST beat is transferred on ``host_out``. A later message of the same session
  already in the decoder is checked against that new number. A client order ID of 1,024 or more
  makes no lookup.

A register write of a session's number becomes that session's newest value at once: later
messages count from it, and write-backs of messages that were already past that point do not
overwrite it. On encode, the write applies to messages whose first beat reaches the out stage
after the write, and a message that reached it before does not commit. A register read returns
the RAM word, not a number still in flight.

Status
======

``tuser[15:8]`` of ``host_out`` and of ``wire_out`` carries a message's status on its TLAST beat
and is zero on every other beat. Each bit is set when any beat of the message met the fault.

===== ====== ======================= ======================================================
bit   mask   name                    set when
===== ====== ======================= ======================================================
8     0x01   gap                     decode: the received sequence number was not the expected one
9     0x02   unknown template        template ID of 64 or more, or the header's valid bit is 0
10    0x04   unknown order           decode: the client order ID finds no valid entry
11    0x08   price overflow          a price product needs more bytes than its field
12    0x10   malformed               a source outside both windows or past the message's end, an order index of 1,024 or more, or a faulty group
15:13        (zero)
===== ====== ======================= ======================================================

An unknown template gives a one-beat output message: all 32 bytes of the first source beat
unchanged, with its TKEEP, TLAST set and the unknown-template status. The rest of the source
message is dropped.

On encode, the MAC drops a wire message whose status is not zero. Such a message consumes no
sequence number, and the ``ENC_FAULTS`` counter tells the host. An order-table insert that it
made stays.

Units
=====

Each direction has its own engine of the same four units. The order table and the register
port are shared.

=============================== ==============================================================
unit                            job
=============================== ==============================================================
input skid buffer               64 beats in four 64x64 two-port RAMs, with each beat's session,
                                last flag and byte count (15 bits) in flops, a bypass when
                                empty and a two-entry prefetch stage at its output
template sequencer              fetches header word 0 and one program word (four operations) a
                                cycle, maps words to beats, walks repeating groups (decode)
byte-lane crossbar              gathers (encode) or scatters (decode) fields from the source
                                window into 32 output lanes
decimal price scalers (two)     32-bit mantissa times ``10^k``, in two stages, 52-bit product
                                with an overflow flag for the field's size
session stamper                 reads, forwards and commits sequence numbers
order table                     four banks of 256x128, a write buffer that holds three inserts
                                beside the incoming one, lookups with bypass from that buffer
register port                   ``reg_clk`` handshake, synchronizers, core-side access engine,
                                128-bit write staging, status counters
=============================== ==============================================================

Stall rules
-----------

An engine moves one output beat a cycle. A beat's program words run one after another, each
in passes of one cycle:

* one pass for its window-A fields with up to two of their prices, and one more for every
  further two window-A prices;
* where a field needs window B, one pass for the window-B fields with up to two of their
  prices, and one more for every further two.

A field needs window B when its whole source lies in window B and not wholly in window A. A
price is counted with the window that holds its four mantissa bytes. A beat that no word reaches
takes one cycle. Passes change only timing, never which operation wins a byte.

A register access that has waited 16 cycles for a RAM port steals one cycle. A decode template's group descriptor read that meets the next message's header read
costs one cycle. Back-pressure on an output stops the engine until the sink is ready. The skid
buffer absorbs every stall.

Pipelines
=========

Encode
------

Edge ``n`` transfers the first host beat.

====== ========= =======================================================================
edge   stage     work
====== ========= =======================================================================
n      in        host beat into the port register (skid bypass)
n+1    fetch     header, program word, sequence number addresses into the RAMs
n+2    decode    four operations and the header registered; order-table insert queued
n+3    select    32 lane selects, price mantissas and exponents
n+4    gather    crossbar output, scaler partial products
n+5    scale     scaler final add and overflow
n+6    out       prices, sequence number, TKEEP and TLAST merged into the ``wire_out`` register
====== ========= =======================================================================

The first wire beat is transferred at edge ``n+7`` with the sink ready: seven cycles.

Encode latency cap
------------------

Encode latency is the number of cycles from the transfer of a message's first host beat to the
transfer of its first wire beat. It is at most 9 for every message whose first beat finds the
skid buffer empty and the wire sink ready, and whose template keeps the rules above. Beat 0 can
then meet at most two stalls: a second program word (one cycle), and a register access stealing
the program or header RAM (one cycle). The base of 7 plus 2 gives 9.
Cycles spent queueing behind earlier messages are counted apart, as the testbench's
``enc_queue_cycles``: when the previous message's last wire beat is transferred at edge ``p``,
the message cannot leave before ``p+1``. The encoder also runs each pass of an output beat in a
cycle of its own and drops each source beat beyond its output beats in a cycle of its own, so an
earlier message occupies it for its passes plus those extra source beats. Message ``k``, whose
first beat is
transferred at edge ``n(k)``, enters the fetch stage at ``s(k) = max(n(k) + 1, f(k-1))``, where
the engine is free of message ``k-1`` at ``f(k-1) = max(s(k-1) + U(k-1), q(k-1) + 1)``, ``U`` is
a message's passes plus its source beats beyond its output beats, and ``q`` is the edge of its
last source beat. A register access that steals a cycle from an earlier message adds one. The queueing of
message ``k`` is the larger of ``s(k) - (n(k) + 1)`` and ``p + 1 - (n(k) + 7)``. The skid buffer is
not visible at the ports, so the testbench holds latency less queueing to the cap, for every
message during whose latency the wire sink stayed ready and whose template keeps the rules.

Decode
------

====== ========= =======================================================================
edge   stage     work
====== ========= =======================================================================
m      in        wire beat into the port register
m+1    fetch     header, program word, sequence number addresses
m+2    decode    operations and header registered
m+3    walk      window offset: fixed beats, or the group walk
m+4    scatter   crossbar output
m+5    scale 1   scaler partial products
m+6    scale 2   scaler final add
m+7    check     sequence check, order-table address
m+8    lookup    order-table read
m+9    restore   entry merged into host beat 0
m+10   out       ``host_out`` register
====== ========= =======================================================================

The walk stage holds the group loop. A narrow extractor beside the crossbar reads ``BL`` and
``N`` at the group header, a 16-bit adder forms the next window offset, and the offset register
is copied four times, each copy driving the selects of eight lanes.
