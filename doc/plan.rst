=======================
Cheviot-OEC design plan
=======================

Cheviot-OEC is the binary order-entry codec of the trading NIC. It encodes host orders into the
exchange's binary template messages and decodes the exchange's responses for all order
sessions. It is one flat block in ASAP7, closed at 900 MHz at the slow corner (SS, 0.63 V,
100 C), with about 121,000 standard-cell instances and 20 SRAM macros. After sign-off it is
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
  window.

Source window
-------------

The byte-lane crossbar of each engine reads a window of ``WINDOW_BYTES`` source bytes. It is 40,
so the tail ``T = WINDOW_BYTES - 32`` is 8. For output beat ``j`` of the fixed part:

* window A covers source bytes ``32*j - T`` to ``32*j + 31``;
* window B covers source bytes ``32*j + 32 - T`` to ``32*j + 63``.

A field whose source bytes lie in window A is gathered in the beat's first pass. One that needs
window B is gathered in the window-B pass. Every field of up to 8 bytes whose source starts between
``32*j - 8`` and ``32*j + 56`` lies wholly in one of the two windows, including a field that
crosses a 32-byte source beat boundary. The tail exists for decode, where the exchange fixes the
wire layout and a field cannot be split. A price mantissa at wire bytes 30 to 33, for example, lies
in window B of output beat 0 and costs one extra pass. A source that lies in neither window reads as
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

An encode message whose template holds an ``ORDER`` operation in the words of beat 0 inserts its
entry only when its TLAST beat is transferred on ``wire_out`` with a status of zero. A message
transferred with a non-zero status, or discarded by a core reset, inserts nothing, and the entry
keeps the last accepted order of that index, whose fields a later fill then restores. An order
index of 1,024 or more inserts nothing and marks the message malformed.

A committed insert enters the order table's write buffer in the cycle after the TLAST transfer.
The buffer holds three inserts beside the incoming one. Each bank takes one access a cycle, and
an insert waits while a lookup, or a register access that has waited 16 cycles, uses its bank.
In its fourth cycle an insert is forced onto its bank and a lookup of that bank waits a cycle,
so the buffer never overflows and an insert reaches the RAM at most four cycles after its TLAST
transfer. Inserts to different banks can be written in the same cycle, and the older inserts of
a bank go first.

The encoder's out stage keeps a record of each message from its TLAST pass to its TLAST transfer:
whether beat 0 holds an ``ORDER`` operation, the order index and the entry's fields. It holds five
records, one for each place that a message can occupy after the decode stage (the select, gather
and scale registers, the spare and the ``wire_out`` register). The records fill only when
back-pressure has already stopped the engine, and the latency cap and the encode throughput are
unchanged.

The decoder looks up the client order ID of a response. An ID of 1,024 or more, or an entry whose
valid bit is 0, is an unknown order. A found entry is restored into host beat 0: host identifier at
bytes 8 to 15, price at 16 to 19, quantity at 20 to 22 and template at byte 23, over whatever the
operations put there. An unknown order leaves bytes 8 to 23 zero.

A lookup that reads a bank also compares its index with every insert in the write buffer, the
incoming one included. The youngest matching insert is returned in place of the RAM word.

The lookup keeps the last entry that it returned from a bank read, with its index, in a lookup
register. A lookup of that index is answered from the register and takes no bank cycle. An
insert of the index updates the register when it enters the write buffer, not when it reaches
the bank, because the bypass already returns it from then on. A register write of the index, or
a clear command, sends lookups of it to the bank until the write is done. A lookup therefore
returns the newest committed entry of its index.

Power-up leaves every RAM random: template headers (valid bits included), field programs,
sequence numbers and the order table. Before traffic the host loads every template and sequence
number that it will use and clears the order table through the CONTROL register. An entry stays valid until a new order of the same
index is sent with a status of zero, or the host writes it through the register port. No response closes an entry, because only the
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

On encode, the MAC aborts a wire message whose status is not zero, as the interface
specification states under Encode faults. Such a message consumes no sequence number and makes no
order-table insert. ``ENC_FAULTS`` counts it, and ``ENC_FAULT_LOG`` gives the host its session,
order index and status.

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
order table                     four banks of 256x128, a write buffer that holds three
                                committed inserts beside the incoming one, lookups with bypass
                                from that buffer, and a lookup register
register port                   ``reg_clk`` handshake, synchronizers, core-side access engine,
                                128-bit write staging, status counters, encode fault log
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

A lookup waits one cycle when an insert is forced onto its bank (Order table), unless the lookup
register answers it. A TLAST pass that finds the five message records held waits at the decode
stage. Neither wait is counted in the stall counters.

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
n+2    decode    four operations and the header registered; order-table entry fields held
n+3    select    32 lane selects, price mantissas and exponents
n+4    gather    crossbar output, scaler partial products
n+5    scale     scaler final add and overflow
n+6    out       prices, sequence number, TKEEP and TLAST merged into the ``wire_out`` register
====== ========= =======================================================================

The first wire beat is transferred at edge ``n+7`` with the sink ready, seven cycles after the
first host beat.

The encoder keeps a three-slot source queue between the skid buffer and its fetch stage. The
queue takes a beat whenever a slot is free, so the encoder decides its accept from registers and
no engine logic lies on the path of ``in_ready`` (run 02c). A first beat keeps its slot through the
cycle its message starts, so a one-beat message holds two slots and the third takes the next beat.
A first beat that finds the queue empty still reaches the fetch stage at edge ``n+1``, as the table
gives.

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
earlier message occupies it for its passes plus those extra source beats. Program words that map
past the fixed part are never read, so they add no cycle. Message ``k``, whose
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

Edge ``m`` transfers the first wire beat. Header word 0 is read one stage ahead of the program
word, because the header RAM's output comes too late to choose the next read in its own cycle.
A first beat therefore spends one cycle more before its decode stage than it does in
the encoder.

====== ========= =======================================================================
edge   stage     work
====== ========= =======================================================================
m      in        wire beat into the port register
m+1    header    header word 0 address into the header RAM
m+2    fetch     header word 0 registered, program word and sequence number addresses
m+3    decode    operations registered
m+4    walk      window offset: fixed beats, or the group walk
m+5    scatter   shifted window, lane selects and price bytes registered
m+6    scale 1   lane byte select, last price-shift stages, scaler partial products
m+7    scale 2   scaler final add
m+8    check     sequence check, order-table address
m+9    lookup    order-table read, or the lookup register
m+10   restore   entry merged into host beat 0
m+11   out       ``host_out`` register
====== ========= =======================================================================

The first host beat is transferred at edge ``m+12`` with the sink ready.

The walk stage keeps its source beats in a four-deep queue, filled from the skid buffer while the
sequencer reads the templates. The beat after the current one stands in a register of its own, so
the window is read from flops only. The scatter register holds the shifted window and each lane's
byte index, and the lane byte select and the last four stages of each price's byte shifter run
in the next cycle, ahead of the scale 1 register.

The walk stage holds the group loop. A narrow extractor beside the crossbar reads ``BL`` and
``N`` at the group header, a 16-bit adder forms the next window offset, and the offset register
is copied four times, each copy driving the selects of eight lanes.

Memories
========

The block holds 20 macros of four kinds from the kit. Logic reaches each one only through its
wrapper (``oec_sram_256x128``, ``oec_sram_128x64``, ``oec_sram_2p_128x64`` or
``oec_sram_2p_64x64``), and every macro clock pin, both of them on a two-port macro, is tied to
``clk``.

=================== ==================== ===== ========== ==================================================
memory              macro                count words      organisation
=================== ==================== ===== ========== ==================================================
field programs      fakeram_256x128      4     256 x 128  two per engine, eight words for each of 64 templates
template headers    fakeram7_128x64      2     128 x 64   one per engine, two words for each template
sequence numbers    fakeregfile_128x64   2     128 x 64   one per engine, two sessions in each word
order table         fakeram_256x128      4     256 x 128  shared by both engines, one bank in each macro
input skid buffers  fakeregfile_64x64    8     64 x 64    four per engine, one 256-bit beat at each address
=================== ==================== ===== ========== ==================================================

A single-port macro serves one read or one write in a cycle. A two-port macro serves one read and
one write, and a read of the address being written returns the old word, so the logic above it
forwards the new one. Every macro keeps its contents through both resets.

Word layouts
------------

The header words, field operations and order-table entries keep the formats given under Templates
and Order table. The other memories are laid out as follows.

================== ====================================== ============================================
memory             address                                word
================== ====================================== ============================================
field programs     RAM ``w mod 2``, row ``{t, w[2:1]}``   word ``w`` of template ``t``, operation ``n``
                                                          in bits ``32*n+31:32*n``
template headers   ``{t, h}``                             header word ``h`` of template ``t``
sequence numbers   ``session[7:1]``                       bits 31:0 for an even session and 63:32 for
                                                          an odd one, chosen by the write mask
input skid buffers slot 0 to 63, the same in all four     RAM ``q`` holds ``tdata[64*q+63:64*q]`` of
                                                          the beat in that slot
================== ====================================== ============================================

The field program row ``{t, w[2:1]}`` is ``4*t + w/2``, as the register port addresses it.

The skid buffer is a ring of 64 slots. The 15 bits of each slot that are kept in flops (session 8,
last flag 1, byte count 6) come to 960 flops per engine. Because of the bypass and the prefetch
stage, no RAM read lies on the path of a first beat.

Clocks and resets
=================

Core clock
----------

``clk`` enters at the southwest corner, where the NIC's clock spine ends. The sinks are the 18,162
scan flops (2,964 of them ungated), the clock gates, and 28 RAM clock pins (one on each
single-port macro and two on each two-port macro). Wide data registers that load under an enable
are gated through ``oec_clock_gate`` (ICGx1). Valid and control flops are not gated.

The plan was a trunk on M6 and M7 with double width and spacing from the pin to the core centre,
an H-tree to four taps at the centroids of the four regions' sinks, and clock-tree synthesis below
the taps. What is built so far is simpler, and it misses both limits.

* Each of the 177 clock gates of the RTL is split, after global placement, into copies that each
  drive at most 32 registers within 40 um (half-perimeter), 997 gates in all. A gate that fed
  registers across a third of the core had a tree of three levels below it, which set most of the
  skew.
* OpenROAD's tree builder (TritonCTS) builds the tree from the pin: an H-tree over the ungated
  registers, a tree over the gate copies, and a small tree below each copy, balanced against each
  other with delay buffers. Its buffers are BUFx12 with a BUFx16f root, and wires are estimated
  with M5's resistance.
* The RAM clock pins leave the clock net before the tree is built, because the tree builder would
  give them a macro tree of their own. Each RAM then gets a copy of the nearest leaf buffer of the
  ungated registers, fed from that leaf buffer's input and placed beside the RAM's pins.
* No own trunk, taps or non-default rule on the trunk are built yet. The tree builder gives its root
  nets double spacing.

=================== ============ ========= ==========================================
figure at SS        aim          limit     built (run 04, placement estimate)
=================== ============ ========= ==========================================
insertion delay     300 ps       350 ps    449 to 577 ps, 492 ps at the median
skew                60 ps        80 ps     128 ps; 58 ps between the 1st and 99th
                                           percentile of the sinks
=================== ============ ========= ==========================================

The latest sinks are the skid buffers' RAMs at the west and east edges, 60 to 80 ps after the
median. The insertion delay is mostly the path from the corner pin to the centre of the sinks and
the five levels of the H-tree.

Register port clock
-------------------

``reg_clk`` enters at the north edge with the register port and drives a small tree of its own for
the port's ``reg_clk`` flops. It is 10 ns in both modes and asynchronous to ``clk`` in ``func``.

Every crossing between the two clocks is either a single bit through ``oec_sync`` or a word held
stable while the handshake is in flight.

* ``reg_req`` passes a synchronizer into ``clk``, and the acknowledge one back into ``reg_clk``.
* Address, write data and read data are held for the whole handshake.
* ``reg_rst_n`` passes a synchronizer into ``clk`` for the core side of the handshake.

A held word is sampled no earlier than two capturing edges after its request flag changes, so each
crossing path gets ``set_max_delay -ignore_clock_latency`` of one period of the capturing clock
(1.111 ns into ``clk`` and 10 ns into ``reg_clk``), with its hold check removed.

Resets
------

``rst_n`` enters beside ``clk`` and ``reg_rst_n`` beside ``reg_clk``. Each passes an ``oec_sync`` in
its own domain, and every flop that needs a reset then uses the synchronized active-high reset
synchronously, because ASAP7's scan flops have no asynchronous reset. ``reg_rst_n`` also passes a
second ``oec_sync`` clocked by ``clk``, which alone resets the core side of the register handshake.

The synchronized core reset feeds one ``oec_reset_register`` for each of six units (the two skid
buffers, the two engines, the order table and the register port), and each unit takes its reset
from its own copy. A single reset flop driving every flop failed timing in run 02a, and the copies
turn the reset into six ordinary one-cycle paths, each buffered by synthesis and placement within
its unit. The asynchronous path from the ``rst_n`` pin to the first synchronizer flop gets the same
kind of bound as the crossings above.

The order table's flops take their reset from its copy ANDed with the same copy delayed by four
flops, so the table enters reset four cycles after the other units and leaves it with them. In
those four cycles the encoder and decoder are held, and the write buffer writes every insert
that it holds. The undelayed copy holds off the table's register side, so a register access to
the table waits for the end of the reset as before. A core reset of fewer than five cycles leaves the
table out of reset. That is harmless, because the buffer is empty by the time the units restart
and the lookup register stays coherent with the RAM, but the power-up reset must be long enough
to reach the table (interface specification, Resets).

Note that the synchronized reset also gates the four TREADY and TVALID outputs, so that they fall
at the second ``clk`` edge of a core reset. These are therefore output paths, held to the host and
wire output budgets given under Stage budgets.

Scan
====

The scan stage swaps every flop for its muxed-D scan twin (DFFHQNx1 to x3 become SDFHx1 to x3), 18,162
flops in all. Their ``SE`` pins are joined to ``scan_en``. After global placement the stitch stage
builds 16 chains of 1,135 or 1,136 flops, so one load takes 1,136 shift cycles, 11.4 us at 100 MHz.

* Chains 0 to 7 take the southern half of the ``clk`` flops and chains 8 to 15 the northern half.
  Each half is cut into eight strips of equal count from west to east, one strip to a chain.
* Inside a strip the flops are ordered in bands of 2.16 um, up the west half of the strip and back
  down the east half (the northern chains the other way round). The flops of each clock-gate copy
  are then kept together, in the order in which that walk first meets the group, so that
  neighbours in a chain hang on the same small branch of the clock tree and few hops need hold
  buffers.
* The 87 ``reg_clk`` flops lead chain 12, whose strip lies nearest the register port. The lockup
  latch ``scan_lockup`` (DLLx1) clocked by ``reg_clk`` follows them, ahead of the chain's first
  ``clk`` flop. It holds the last ``reg_clk`` bit for half a period, so the two trees may differ by
  up to 5 ns in shift. Chain 12 holds 1,135 flops and the latch. ``scan_in[12]`` is timed on
  ``reg_clk`` in ``func``.
* Every ``scan_in`` and ``scan_out`` port gets its own buffer beside its pin.
* SDFH has only a QN output, so every stage inverts, and a chain with an odd number of flops
  returns its input inverted.
* No chain ends on a synchronizer's first stage, so that no output pin is driven by a flop that may
  be metastable.
* The test enable of every clock gate is ``scan_en``, so every gated register shifts.

In ``shift`` the tester drives ``clk`` and ``reg_clk`` from one source, in phase, and the shift
constraints time them as one clock. ``scan_en`` enters on the south edge and reaches every scan
flop and clock gate through a buffer tree. It is held low by case analysis in ``func`` and high in
``shift``. The flow itself leaves it free, so that the hops between flops get hold repair.

The ``reg_clk`` tree is small (about 77 ps of insertion at SS against about 480 ps for ``clk``), so
in ``shift`` the held request words of the register port reach ``clk`` flops far ahead of their
clock edge, and run 18 missed hold there by 424 ps. These paths end at D pins of scan flops that
load SI while ``scan_en`` is high, and at ENA pins of clock gates that pass the clock while their SE
is high, so nothing is captured from them in ``shift``. We remove their
hold check from ``reg_clk`` in the shift constraints, pin by pin, rather than delay ``reg_clk`` to
the insertion of ``clk``. The exception states a fact of the mode and holds whatever the tree,
whereas a delay on ``reg_clk`` has to follow the ``clk`` insertion at both corners through every
change of the tree (the delay of run 14 came and went with its trunk). ``make
check-shift-exception`` fails unless every covered pin is the D pin of a scan flop or the ENA pin
of a clock gate whose SE is driven from ``scan_en`` through buffers only. Setup, the lockup latch
and the SI pins are left out of the exception. On run 18's global-routed block the shift hold misses
went from 74 endpoints (-424.0 ps at SS, -278.6 ps at FF) to none.

The exception covers shift only. In a capture cycle the same paths are real, so the tester must
pulse ``clk`` and ``reg_clk`` in separate capture cycles, as is usual for two asynchronous clocks.
Note also that OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so the
flow's own shift timing leaves the 16,791 gated flops unclocked. Sign-off times them.

Floorplan
=========

The core is 321.408 um wide and 200.610 um tall (5,952 sites by 743 rows), and the die adds a
2.16 um margin on each side for 325.728 um by 204.930 um, as derived under Sizes and margins. The
south half holds the encoder, which flows west to east from ``host_in`` to ``wire_out``. The north
half holds the decoder, which flows east to west from ``wire_in`` to ``host_out``. Each memory stands
against the outer edge of its half, beside the unit that uses it, with its pins toward that unit.

Macros
------

The macros' signal pins all lie on one long side, on M4, and the macros block only M1 to M4, so M5
and above route over them. Pins facing west mean orientation R0, and pins facing east mean MY. A
group of macros starts at a fraction of the core width and its members follow each other with the
gaps given. The x ranges below are the placed ones, in die coordinates.

=========================== ======= ================= =================== ===================================
macros                      half    x (um)            edge                pins
=========================== ======= ================= =================== ===================================
``host_in`` skid, 4 x 64x64 south   5.40 to 58.85     south, two pairs    RAMs 0 and 2 east, 1 and 3 west
order table banks 0 and 1   south   68.69 to 114.14   south, a pair       bank 0 east, bank 1 west
encode programs 0 and 1     south   118.15 to 163.60  south, a pair       program 0 east, program 1 west
encode header               south   177.66 to 194.38  south               east, toward the crossbar
encode sequence             south   268.92 to 277.28  south               west
order table banks 2 and 3   north   13.72 to 59.16    north, a pair       bank 2 east, bank 3 west
decode sequence             north   159.62 to 167.98  north               west
decode header               north   177.66 to 194.38  north               east
decode programs 0 and 1     north   203.04 to 248.49  north, a pair       program 0 east, program 1 west
``wire_in`` skid, 4 x 64x64 north   259.31 to 312.76  north, two pairs    RAMs 0 and 2 east, 1 and 3 west
=========================== ======= ================= =================== ===================================

The south macros stand on the core's south edge. The north macros stand in the top row that holds
them whole. A macro then steps inward by whole rows, at most seven, until its 24 nm pins lie on the
M4 tracks, which rows and tracks allow every 2.16 um, so every macro lies within 2.16 um of its
edge (the ten north macros of the current floorplan stand three or six rows down).

The two tall macros of a pair face each other across a 12 um channel. The channel holds their
address, data and hold buffers, opens toward the centre line, and has rows of its own that need
their own taps. The skid RAMs form two facing pairs across 8 um channels, with 4 um between the
pairs, and the bank pair and the program pair of the south half stand 4 um apart. Cells keep a 2 um
halo from every macro edge.

The tall macros of the south half lie between x = 68.69 and 163.60 um, and those of the north half
between 13.72 and 59.16 um and between 203.04 and 248.49 um, so no x range holds a tall macro in
both halves. The two header RAMs share an x range, but each is 21.6 um tall.

Unit placement
--------------

* Every port register sits against its pin. The skid RAMs stand next to their input registers, and
  the stamper next to the ``wire_out`` registers.
* The encoder's sequencer stands at the open end of the program pair's channel, and its crossbar and
  scalers east of it, so the first beat crosses the core over seven stages.
* The order-table control stands near x = 64 um on the centre line, between the two bank pairs,
  with the write buffer on the encoder side and the lookup register on the decoder side.
* The decoder's walk stage keeps four copies of the window offset register, each placed at the
  centroid of the eight lanes whose selects it drives.
* The register port sits at the north edge centre, beside its pins.

Placement is free within these guides. No fences or region constraints are set.

Pins
----

Pins on the west and east edges use M4, and pins on the north and south edges use M5. Each stream
takes 46% of the die height, from 2% to 48% of the edge for the south half and from 52% to 98% for
the north half, so its 299 or 307 pins stand 0.31 to 0.32 um apart, about one in every six or seven
M4 tracks. Each stream's pins are in bit order, so that every port register faces its pin.

======= ================================================================ ====== ==================
edge    pins                                                             count  span (um)
======= ================================================================ ====== ==================
west    ``host_in_*`` in the south half, ``host_out_*`` in the north     606    4.1 to 200.8
east    ``wire_out_*`` in the south half, ``wire_in_*`` in the north     606    4.1 to 200.8
north   ``reg_*`` (with ``reg_clk`` and ``reg_rst_n``) at the centre     85     130.3 to 195.4
north   ``scan_in[15:8]`` and ``scan_out[15:8]``                         16     211.7 to 309.4
south   ``clk`` and ``rst_n`` at the southwest corner                    2      1.6 to 4.9
south   ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``              17     32.6 to 293.2
======= ================================================================ ====== ==================

Power grid
==========

Rails run on M1 and M2, straps on M5 and M6, and a mesh of M7, M8 and M9. The grid's supply pins are
on M9. Each row of the table places a VDD strap and a VSS strap side by side, once in each pitch.

====== ============ =========== ============ ============ =======================================
layer  direction    width (um)  spacing (um) pitch (um)   connection
====== ============ =========== ============ ============ =======================================
M1, M2 horizontal   0.018                    0.54         rails on the row edges, to M5
M5     vertical     0.12        0.072        5.4          to M6; over the macros 1.08, to their
                                                          M4 pins
M6     horizontal   0.288       0.096        5.4          to M7
M7     vertical     0.544       0.544        10.8         to M8
M8     horizontal   1.6         1.1          5.4          to M9
M9     vertical     2.4         2.6          10.0         supply pins, VDD first, 1 um into the core
====== ============ =========== ============ ============ =======================================

The core's M5 straps keep the kit's own pitch. At twice that density (run 12) an M2 to M5 via stack
stood at every rail crossing of both nets, 63,021 stacks whose M3 and M4 pads held most of the
router's supply-net violations (run 13). A row segment between macros that is shorter than one pitch
and a strap pair (5.712 um) may cross no strap of one net, and its rails would float, so the
floorplan removes such segments (115 on the current floorplan).

Over each macro the M5 straps stand at a fifth of the core pitch, on the core's pattern, because
the RAMs draw 4 to 7 mW each through M4 pins 1.5 um apart and the skid RAMs in the corners held the
block's worst drop. No rail runs over a macro, so these straps take no M3 or M4 tracks.

M6 and M8 both run east to west, so the M7 straps join them. The M9 pitch of 10 um, with VSS 5 um
from VDD, puts a strap of each rail under every 16 um bump pad wherever the block lies on the NIC's
bump array, and the first VDD strap and the last VSS strap lie within 8 um of the die's edges
(run 16). The cut pitch of the M6 to M7 and M8 to M9 vias is set by hand, because the default via
arrays there break the cut spacing rule.

The NIC's bumps stand 50 um apart for each rail over the whole die, with VSS half a pitch from VDD
in both directions. Sign-off feeds each rail at source points along every strap of the rail under
the part of each pad that lies over the die, edges and corners included
(scripts/power_sources.tcl writes them to signoff/cheviot_oec.sources.toml). The array's offset is
taken with the first VDD pad column at the die's west edge until the NIC's bump map gives the real
one.

Sizes and margins
=================

Cells
-----

The plan's first estimate was about 52,000 cells in 8,100 um2 (11,000 scan flops at 0.3645 um2 and
41,000 other cells at 0.10 um2), which gave a core of 279.72 um by 174.96 um. The first synthesis
(run 01) found about 115,000 cells at a 32-byte window. The estimate left out the per-lane state
that merges a beat's passes in the encoder's crossbar, the window buffer and the 32 lane
multiplexers of the decoder's walk, and the per-lane bookkeeping elsewhere, and it counted about
11,000 flops against the 16,228 found.

The floorplan now reads the netlist of the timing fixes of run 02 and sizes the core from it.

================== ================= ==================
figure             first estimate    as built
================== ================= ==================
standard cells     52,000            120,775
flops              11,000            17,906
cell area (um2)    8,100             15,264.7
macro area (um2)   14,393            14,392.6
core (um)          279.72 x 174.96   321.408 x 200.610
================== ================= ==================

The cell count is the floorplan's instance count less the 20 macros, before taps and end caps, and
the flops are those of the scan stage. The cell area is taken before the scan swap, which enlarges
each flop by the scan multiplexer.

Macro areas
-----------

=================== ================ ============ ===== ============ ========
macro               size (um)        area (um2)   count total (um2)  mW each
=================== ================ ============ ===== ============ ========
fakeram_256x128     16.72 x 84.00    1,404.48     8     11,235.84    4
fakeram7_128x64     16.72 x 21.60    361.15       2     722.30       2
fakeregfile_128x64  8.36 x 33.60     280.90       2     561.79       2
fakeregfile_64x64   8.36 x 28.00     234.08       8     1,872.64     2
total                                             20    14,392.58    56
=================== ================ ============ ===== ============ ========

The powers are the figures assumed for the macros, not taken from the kit.

Core
----

At 46% utilization the core needs (15,264.7 + 14,392.6) / 0.46 = 64,472 um2. At 1.6:1 the height is
the square root of 64,472 / 1.6, 200.74 um, which rounds to 743 rows of 0.27 um, 200.610 um. The
width is then 64,472 / 200.610 = 321.38 um, which rounds to 5,952 sites of 0.054 um, 321.408 um. The
core is 64,478 um2 at a utilization of 0.460. Outside the macros 50,085 um2 remain for 15,265 um2 of
cells, an average density of 30%, against 23% in the first estimate.

Tall macros
-----------

A 256x128 macro is 84.0 um tall, 42% of the 200.61 um core height. With its 2 um halo it leaves
114.6 um of its column, 57% of the height, for cells and horizontal routes. The south tall macros
end at y = 86.16 um and the north ones start at 118.53 um, 32.4 um apart. Had both halves put a tall
macro in one x range, that column would keep only 28.4 um between the halos, which is why the tall
macros of the two halves do not share an x range.

A face-to-face pair is 16.72 + 12 + 16.72 = 45.44 um wide. The bank pair and the program pair of
the south half with 4 um between them take 94.9 um, from 68.69 to 163.60 um. The encoder header
follows after 14 um, at 177.66 um. The north bank pair leaves 11.6 um of core west of it for the
``host_out`` registers and their buffers. The decoder's program pair and header take 70.8 um from
177.66 to 248.49 um, with the sequence RAM 9.7 um west of them.

Stage budgets
-------------

Within each cycle the budget at SS is the period less the setup uncertainty (33 ps), the ECO margin
(30 ps), the capture setup and the launch delay, with the logic and wire delay derated by 5%. An
SDFHx1 at 20 ps slew and 2.9 fF has 73 ps clock to output and 25 ps setup, and we count its launch
as 77 ps with the derate. A RAM has 218 ps clock to output and 50 ps setup in the kit's view, which
is typical only, so the constraints derate it by 10% and we count 240 ps. The RAM rows are
therefore estimates until views at SS exist.

=================== =================================================== ================
stage               derivation (ps)                                     logic and wire
=================== =================================================== ================
flop to flop        (1,111 - 33 - 30 - 25 - 77) / 1.05                  901 ps
RAM to flop         (1,111 - 33 - 30 - 25 - 240) / 1.05                 746 ps
flop to RAM         (1,111 - 33 - 30 - 50 - 77) / 1.05                  877 ps
``host_in`` pin     (1,111 - 500 - 33 - 30 - 25) / 1.05                 498 ps
``wire_in`` pin     (1,111 - 556 - 33 - 30 - 25) / 1.05                 445 ps
``host_out`` pin    (1,111 - 500 - 33 - 30 - 77) / 1.05                 449 ps
``wire_out`` pin    (1,111 - 556 - 33 - 30 - 77) / 1.05                 395 ps
=================== =================================================== ================

The port budgets count from the mean clock arrival at the port registers, so the insertion delay
does not reduce them. With each port register next to its pin, a port path needs only a small part
of them. The RAM read stages are the tightest. The longest wire of the fetch stage carries the
session about 270 um from the ``host_in`` registers to the encoder's sequence RAM at x = 269 um.

Kit update margins
------------------

The update raises wire capacitance by 15% on M1 to M5 and by 8% on M6 and M7, with resistance
unchanged. A path slows by about 0.15 of the delay spent charging its M1 to M5 wires, plus 0.08 of
that spent on M6 and M7. The 30 ps setup margin therefore covers 200 ps of such delay on M1 to M5
(0.15 x 200 = 30), or 375 ps on M6 and M7. Only the crossbar select nets are expected to come near
these figures, so we route their long spans on M6 and M7.

For hold, the update slows data paths, which helps. It can also move the skew between a launch and a
capture leaf by 0.15 of the difference in their wire delay, and the 10 ps hold margin covers a
difference of about 67 ps.

The ECO may change at most 5% of the instances beyond the withdrawn ones it replaces, about 6,000 of
121,000. Flops stay LVT, so the withdrawal of SLVT flops touches none. Of the 26 AOI and OAI cells with
four or more inputs that lose their smallest drive in each Vt, 20 exist in no other drive. All 26 are
xp33 or xp5 cells, which the flow's don't-use list excludes, so no instance needs a remap. The x1
XOR2 and XNOR2 are not on that list.

SLVT share
----------

SLVT cells are used only in repair and on the clock trunk, and synthesis maps no logic to them (run
02d). We hold them to 20% of instances at sign-off, against the limit of 25%. The 5 points between
aim and limit are the ECO's 5%, so the share stays within the limit even if every cell that the ECO
changes became SLVT. The flops, 15% of the instances, are never SLVT.

IR drop
-------

The limit is 3% of the supply on each rail. Sign-off's ir item reads the static drop at TT
(0.70 V, so 21 mV) with the workload's activity, the kit's typical-only SRAM power plus the macro
powers assumed above, and the source points of the bump model. Its figures are estimates, because
the SRAM power is typical-only.

Run 12 read 11.9% on VDD and 22.0% on VSS at the host skid RAM in the southwest corner. The source
model then counted only pads wholly over the die, so no VDD point lay within 50 um of the west edge
and no VSS point within 68 um, and the M7 to M9 mesh at 21.6 um carried the current tens of
microns sideways. With the source model and the mesh above, the same routed block read 1.78% on VDD
and 1.75% on VSS (run 16, its grid replaced by the new one, so not yet a rebuilt block).

``make ir`` gives the flow's own estimate on the placed block at SS (0.63 V), fed from the same
source points, with M8 and M9 at M7's 0.401 ohm per square as in sign-off. The grid's M9 straps
are block pins, and the analysis would otherwise feed each rail over every pin shape. On run 12's
placement with the new grid it gave 2.24% on VDD and 2.07% on VSS (run 16). The estimate runs
higher than sign-off's because it uses the SS supply and default activity.

RTL freeze
==========

The RTL was first frozen at commit cf6379a and, after the changes for design review findings 19
to 22 below, frozen again at commit 79c3810. From then on an RTL change needs a reason from a report, a
review or a failing test. The last changes before the first freeze, each with what called for it (run 08
in runs/):

=========================================== =====================================================
change                                      reason
=========================================== =====================================================
the encoder sequencer reads program word 1  gate-level simulation of the faults run from the third
in a fetch's first cycle only when the word random start broke the encode latency cap (10 cycles
reaches the fixed part                      less queueing), and so did 29 of 1,000 seeds on the
                                            RTL; a directed stretch of the back-to-back run now
                                            fails on the old RTL at every seed tried
the decoder stamper's expected-number       signoff rtl found 41 registers that synthesis kept
arrays are packed                           under other names than the RTL's
the two constant top bits of an order-table signoff rtl found the four banks' top write-data bit
entry are driven without flops              unmatched, because synthesis made constants of flops
                                            that the RTL leaves unknown until the first insert
=========================================== =====================================================

Changes after the freeze
------------------------

Each change below was made on the frozen RTL for the finding named beside it.

=========================================== =====================================================
change                                      reason
=========================================== =====================================================
``WINDOW_BYTES`` is 40, with an 8-byte tail design review, finding 19: with no tail, a field
                                            across a 32-byte source beat boundary lay in neither
                                            window, and an execution report with its mantissa at
                                            wire bytes 30 to 33 was decoded with a zero price and
                                            the malformed status
the MAC aborts a started wire frame whose   design review, finding 20: a cut-through MAC starts a
TLAST beat carries a non-zero status        frame on its first beat, before the status arrives on
                                            TLAST
inserts commit with their message's TLAST   design review, finding 21: a dropped order was only
transfer, from five message records in the  counted, and the insert of a dropped replace order
out stage, and ``ENC_FAULT_LOG`` records    stayed valid, so later fills restored fields that the
each encode fault                           exchange never saw
lookup register in the order table, and the design review, finding 22: sequential new orders at
index allocation stated in the interface    one a cycle took bank 0 every fourth cycle while
                                            responses for one order looked it up every cycle, so
                                            decode moved 750 beats per 1,000 cycles, and it
                                            stopped for the whole burst when every index was 0
                                            mod 4
committed inserts enter a write buffer of   writing each insert in the cycle after its TLAST
three slots with bypass, the lookup         transfer stalled lookups of that bank, and decode in
register follows inserts as they enter it,  the testbench's sustained workload fell from 997 to
and the order table enters a core reset     901 beats per 1,000 cycles against the goal of 990.
four cycles after the other units           The delayed reset lets the buffer empty before it is
                                            cleared
=========================================== =====================================================
