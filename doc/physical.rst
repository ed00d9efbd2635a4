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
forwards the new one. Read data appears after the clock edge and is used in the next cycle only.

Every macro powers up with random contents and keeps them through both resets. Before traffic the
host loads every template header and program word, writes every session's sequence numbers and
clears the order table through ``CONTROL``. An unused template needs its header written with the
valid bit at 0.

Word layouts
------------

The header words, field operations and order-table entries keep the formats given under Templates
and Order table. Where each word lives is as follows.

================== ====================================== ============================================
memory             address                                word
================== ====================================== ============================================
field programs     RAM ``w mod 2``, row ``{t, w[2:1]}``   word ``w`` of template ``t``, operation ``n``
                                                          in bits ``32*n+31:32*n``
template headers   ``{t, h}``                             header word ``h`` of template ``t``
sequence numbers   ``session[7:1]``                       bits 31:0 for an even session and 63:32 for
                                                          an odd one, chosen by the write mask
order table        bank ``index[1:0]``, row               the 128-bit entry of order ``index``
                   ``index[9:2]``
input skid buffers slot 0 to 63, the same in all four     RAM ``q`` holds ``tdata[64*q+63:64*q]`` of
                                                          the beat in that slot
================== ====================================== ============================================

The encoder's sequence RAM holds the next outbound number of each session and the decoder's holds
the next expected inbound number. The field program row ``{t, w[2:1]}`` is ``4*t + w/2``, as the
register port addresses it.

The skid buffer is a ring of 64 slots. Beside each slot, in flops, stand the beat's session (8
bits), its last flag (1 bit) and its byte count (6 bits, 1 to 32), which is 960 flops per engine.
A beat that finds the buffer empty passes the RAMs by the bypass, and queued beats leave through
the two-entry prefetch stage, so no RAM read lies on the path of a first beat.

Clocks and resets
=================

Core clock
----------

``clk`` enters at the southwest corner, where the NIC's clock spine ends. We build its tree in three
levels.

* A trunk on M6 and M7, with double width and double spacing, runs about 230 um from the pin to the
  core centre.
* An H-tree runs from the centre to four taps. Each tap is placed in free rows at the centroid of
  its region's sinks, because the geometric quadrant centres fall on macros.
* Clock-tree synthesis builds the leaf trees below each tap.

The sinks are about 11,000 flops, the clock gates, and 30 macro clock pins (one on each single-port
macro and two on each two-port macro). The macro pins join the register tree at the leaves instead
of a tree of their own, so that a RAM's clock stays within the skew of the registers that feed it
and take its data.

=================== ============ =========
figure at SS        aim          limit
=================== ============ =========
insertion delay     300 ps       350 ps
skew                60 ps        80 ps
=================== ============ =========

SLVT buffers may be used on the trunk and are counted with the rest. Wide data registers that load
under an enable are gated through ``oec_clock_gate`` (ICGx1), which clock-tree synthesis treats as
part of the leaf level. Valid and control flops are never gated.

Register port clock
-------------------

``reg_clk`` enters at the north edge beside the register port and drives a small tree of its own
for the port's ``reg_clk`` flops. It is 10 ns in both modes and asynchronous to ``clk`` in ``func``.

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

We place the core reset synchronizer at the core centre, next to the end of the clock trunk. The
synchronized reset then reaches every corner within about 230 um and is timed as an ordinary
one-cycle path, buffered by synthesis and placement. The asynchronous path from the ``rst_n`` pin to
the first synchronizer flop gets the same kind of bound as the crossings above.

Note that the synchronized reset also gates the four TREADY and TVALID outputs directly, so that they
fall at the second ``clk`` edge of a core reset. Its branches to the west and east edges are
therefore output paths, held to the host and wire output budgets under Encode latency. From the
centre each branch runs about 140 um, and it gets its own buffers ahead of the fan-out to the reset
flops.

Scan
====

Every flop of both domains is a muxed-D scan flop (SDFH), stitched into 16 chains whose lengths
differ by at most 5%. With about 11,000 flops a chain holds about 690, so one load takes about 690
shift cycles, 6.9 us at 100 MHz.

* Chains 0 to 7 take the south half, and their ``scan_in`` and ``scan_out`` pins stand on the south
  edge. Chains 8 to 15 take the north half, with their pins on the north edge. The shared order-table
  logic and the register port go to whichever half balances the counts.
* Each chain is ordered by placement. Its hops have no logic between them and are fixed for hold at
  the fast corner.
* The ``reg_clk`` flops lead chain 8, which starts near the register port. A lockup latch (DLLx1)
  clocked by ``reg_clk`` follows them, ahead of the chain's first ``clk`` flop. It holds the last
  ``reg_clk`` bit for half a period, so the two trees may differ by up to 5 ns in shift.
* No chain ends on a synchronizer's first stage, so that no output pin is driven by a flop that may
  be metastable.
* The test enable of every clock gate is ``scan_en``, so every gated register shifts.

In ``shift`` the tester drives ``clk`` and ``reg_clk`` from one source, in phase, and the shift
constraints time them as one clock. ``scan_en`` enters on the south edge and reaches every scan
flop and clock gate through a buffer tree. It is timed only in ``shift`` and held low by case
analysis in ``func``. Note that the platform's default don't-use list excludes every SDF and ICG
cell, so the flow lifts that for the SDFH flops and for ICGx1.

Floorplan
=========

The core is 279.72 um wide and 174.96 um tall (5,180 sites by 648 rows), as derived under Sizes and
margins. The south half holds the encoder, which flows west to east from ``host_in`` to
``wire_out``. The north half holds the decoder, which flows east to west from ``wire_in`` to
``host_out``. Each memory stands against the outer edge of its half, beside the unit that uses it,
with its pins toward that unit.

=========== ========================================== ==========================================
x (um)      south half, encoder                        north half, decoder
=========== ========================================== ==========================================
0 to 55     ``host_in`` registers, four skid RAMs      ``host_out`` registers, order table banks
                                                       2 and 3
55 to 150   order table banks 0 and 1, field programs  restore merge, crossbar, scalers, sequence
                                                       RAM
150 to 230  header RAM, crossbar, scalers              field programs, header RAM
230 to 280  sequence RAM, stamper, ``wire_out``        skid RAMs, ``wire_in`` registers
            registers
=========== ========================================== ==========================================

The column edges are a guide for placement, not fences. The tall macros of the south half lie
between x = 58 and 153 um, and those of the north half between 10 and 56 um and between 175 and
220 um, so no x range holds a tall macro in both halves. Every column then keeps at least half the
core height for cells and horizontal routes.

Macros
------

The macros' signal pins all lie on one long side, on M4, and the macros block only M1 to M4, so
M5 to M7 route over them. Pins facing west mean orientation R0, and pins facing east mean MY. The
x ranges below are in core coordinates for a core width of 279.72 um.

=========================== ======= =========== =================== ===================================
macros                      half    x (um)      edge                pins
=========================== ======= =========== =================== ===================================
``host_in`` skid, 4 x 64x64 south   3 to 56     south, two pairs    RAMs 0 and 2 east, 1 and 3 west
order table banks 0 and 1   south   58 to 103   south, a pair       bank 0 east, bank 1 west
encode programs 0 and 1     south   107 to 153  south, a pair       program 0 east, program 1 west
encode header               south   155 to 172  south               east, toward the crossbar
encode sequence             south   232 to 241  south               west
order table banks 2 and 3   north   10 to 56    north, a pair       bank 2 east, bank 3 west
decode sequence             north   137 to 145  north               west
decode header               north   153 to 169  north               east
decode programs 0 and 1     north   175 to 220  north, a pair       program 0 east, program 1 west
``wire_in`` skid, 4 x 64x64 north   224 to 277  north, two pairs    RAMs 0 and 2 east, 1 and 3 west
=========================== ======= =========== =================== ===================================

The two tall macros of a pair face each other across a 12 um channel. The channel holds their
address, data and hold buffers, opens toward the centre line, and has rows of its own that need
their own taps. The skid RAMs form two facing pairs across 8 um channels, with 4 um between the
pairs, and the bank pair and the program pair of the south half stand 4 um apart. Cells keep a
2 um halo from every macro edge outside the channels.

Units
-----

* Every port register sits against its pin. The skid RAMs stand next to their input registers,
  and the stamper next to the ``wire_out`` registers.
* The encoder's sequencer stands at the open end of the program pair's channel, and its crossbar and
  scalers east of it, so the first beat crosses the core over seven stages.
* The order-table control stands near x = 55 on the centre line, between the two bank pairs, with
  the insert buffer on the encoder side and the lookup on the decoder side.
* The decoder's walk stage keeps four copies of the window offset register, each placed at the
  centroid of the eight lanes whose selects it drives.
* The register port sits at the north edge centre, beside its pins.

The first placement, its congestion map and its picture refine these places.

Pins
----

Pins on the west and east edges use M4, and pins on the north and south edges use M5. Each stream
takes most of its half of the edge, so its 299 or 307 pins stand about 0.27 um apart, about one in
every six M4 tracks. Each stream's pins are ordered by bit so that every port register faces its
pin.

======= ================================================================ ======
edge    pins                                                             count
======= ================================================================ ======
west    ``host_in_*`` in the south half, ``host_out_*`` in the north     606
east    ``wire_out_*`` in the south half, ``wire_in_*`` in the north     606
north   register port at the centre, scan chains 8 to 15 east of it      101
south   ``clk`` and ``rst_n`` at the southwest corner, ``scan_en`` and    19
        scan chains 0 to 7
======= ================================================================ ======

Power grid
==========

Rails run on M1 and M2, straps on M5 and M6, and a mesh of M8 and M9 carries power only. M7 carries
no power wire except the via landings between M6 and M8.

====== ============ =========== ================================ ======================================
layer  direction    width (um)  pitch of one net (um)            connection
====== ============ =========== ================================ ======================================
M1, M2 horizontal   0.018       0.54 (every row edge)            to M5 at each crossing
M5     vertical     0.12        5.4                              to the macros' M4 pins over each macro
M6     horizontal   0.288       5.4                              to M5 at each crossing
M8     horizontal   2.0         10.8, over every second M6       to that M6 strap through V6 and V7
                                strap of its net                 stacks every 5.4 um
M9     vertical     2.0         10.8, VDD and VSS 5.4 apart      to M8 at each crossing
====== ============ =========== ================================ ======================================

Because the M8 straps run parallel to the M6 straps, each M8 strap must lie over an M6 strap of its
own net, or no via joins them. The stacks of both nets share their x positions. The grid then takes
about 9% of the M5 tracks, 17% of M6 and 8% of M7.

Each rail is fed from bumps with 16 um pads at a 50 um pitch. VDD and VSS rows alternate 25 um apart,
with VDD pads centred at (15 + 50i, 12.5 + 50j) um and VSS pads at (15 + 50i, 37.5 + 50j) um from the
core origin. That gives 24 VDD and 18 VSS pads over the core. Each pad is modelled as one source
point on the M9 strap under it, at that strap's crossing with an M8 strap of the same net. Such a
crossing lies under every pad, because 10.8 um is less than the pad's width.

Sizes and margins
=================

Figures here rest on the kit's abstract SRAM views, the stated macro powers and the cell estimate
of the units, so they are estimates until the first synthesis and placement replace them.

Areas
-----

=================== ================ ============ ===== ============ ========
macro               size (um)        area (um2)   count total (um2)  mW each
=================== ================ ============ ===== ============ ========
fakeram_256x128     16.72 x 84.00    1,404.48     8     11,235.84    4
fakeram7_128x64     16.72 x 21.60    361.15       2     722.30       2
fakeregfile_128x64  8.36 x 33.60     280.90       2     561.79       2
fakeregfile_64x64   8.36 x 28.00     234.08       8     1,872.64     2
total                                             20    14,392.58    56
=================== ================ ============ ===== ============ ========

For the cells we take about 11,000 scan flops at 0.3645 um2 (SDFHx1) and about 41,000 other cells at
an average of 0.10 um2, which lies between a NAND2x1 or AO21x1 (0.087 um2) and an AO22x1
(0.131 um2). That gives 4,010 + 4,100 = 8,110 um2, which we round to 8,100 um2. The crossbars move
this most. At a ``WINDOW_BYTES`` of 32 or 48 they change by 3,600 cells together, about 360 um2.

Core
----

At 46% utilization the core needs (8,100 + 14,393) / 0.46 = 48,898 um2. At 1.6:1 that is
279.7 um by 174.8 um. Rounded to whole sites (0.054 um) and rows (0.27 um) it becomes 5,180 sites
by 648 rows, 279.72 um by 174.96 um, or 48,940 um2 at 45.96%. Outside the macros 34,547 um2 remain
for 8,100 um2 of cells, an average density of 23%, which leaves room for the crossbars' wiring.

Tall macros
-----------

A 256x128 macro is 84.0 um tall, 48% of the 174.96 um core height. Each half is 87.48 um tall, so a
tall macro against the outer edge with a 2 um halo on its inner side reaches 86.0 um, and only 1.48
um of its own half is left. The other half of that column, 88.96 um, takes cells. This is why the
tall macros of the two halves must not share an x range.

A face-to-face pair is 16.72 + 12 + 16.72 = 45.44 um wide. The two pairs of the south half with
4 um between them take 94.88 um, the whole of the 95 um column, so the encoder header follows them
after a halo at about 155 um. The north pair of banks leaves about 10 um west of it for the
``host_out`` registers, whose 307 flops take 112 um2 of the 875 um2 there. The column from 150 to
230 um holds the decoder pair and header RAM in 62.16 of its 80 um.

A pair brings 534 signal pins to its channel. They leave vertically through the channel on M3 and
over the two macros on M5 and M7. Across the 45.44 um of a pair there are 333 M3 tracks in the
channel and, after the power straps, about 860 on M5 and 650 on M7, so the pins take under a third
of them.

Encode latency
--------------

The first wire beat leaves 7 cycles after the first host beat (edges n to n+7). The template rules
allow beat 0 one stall for its second program word, and a register access may steal one more cycle
of the program or header RAM. The worst case is 7 + 1 + 1 = 9 cycles, 10.0 ns, which is the cap.

Within each cycle the budget at SS is the period less the setup uncertainty (33 ps), the ECO margin
(30 ps), the capture setup and the launch delay, with the logic and wire delay derated by 5%. An
SDFHx1 at 20 ps slew and 2.9 fF has 73 ps clock to output and 25 ps setup, and we count its launch
as 77 ps with the derate. A RAM has 218 ps clock to output and 50 ps setup, but its view is typical
only, so sign-off derates it by 10% and we count 240 ps.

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
session about 240 um from the ``host_in`` registers to the encoder's sequence RAM.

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

The ECO may change at most 5% of the instances beyond the withdrawn ones it replaces, about 2,600 of
52,000. Flops stay LVT, so the withdrawal of SLVT flops touches none. Of the 26 AOI and OAI cells with
four or more inputs that lose their smallest drive in each Vt, 20 exist in no other drive, so their
instances are remapped to other functions. All 26 are xp33 or xp5 cells, which the platform's
default don't-use list already excludes, so if the flow keeps that list no instance needs a remap.
The x1 XOR2 and XNOR2 are not on that list.

SLVT share
----------

SLVT cells are used only in repair and on the clock trunk. We hold them to 20% of instances at
sign-off, against the limit of 25%. The 5 points between aim and limit are the ECO's 5%, so the
share stays within the limit even if every cell that the ECO changes became SLVT. The flops, about
21% of the instances, are never SLVT.

IR drop
-------

The macros take 8 x 4 + 12 x 2 = 56 mW, and the whole block about 110 mW at the typical corner,
which is 157 mA on each rail at 0.7 V. The limit of 3% is 21 mV per rail, measured from the bump
source points. The NIC's drop ahead of the bumps adds to it and is the NIC's own share.

The mesh figures come from a resistor-network calculation of the M8 and M9 straps between crossings,
with the current spread evenly over the core and the kit's sheet resistances (0.34 ohm/sq on M8 and
0.36 ohm/sq on M9). The lower levels use the same even current of 3.2 uA/um2 and the drop of a
strap fed at both ends.

==================================================== ======== ======== ==========
part of the path                                     VDD (mV) VSS (mV) allowed
==================================================== ======== ======== ==========
M8 and M9 mesh from the source points                5.6      8.3      12
V6 and V7 stacks of four cuts under the M8 straps    0.8      0.8      2
M5 straps between fed M6 straps, 10.8 um apart       1.0      1.0      3
M1 and M2 rails between M5 straps, 5.4 um apart      0.1      0.1      1
reserve for clusters of cells and macros                               3
total                                                7.5      10.2     21
==================================================== ======== ======== ==========

VSS has fewer pads (18 against 24), so it carries 8.7 mA a pad against 6.5 mA and drops more. A
256x128 macro draws 5.7 mA over 1,404 um2, 1.27 times the average density, and the reserve covers
lower levels at twice the average. Shifting the pads by up to 5 um in either direction raises the
mesh figures by 0.3 mV at most.
