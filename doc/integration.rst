===============================
Cheviot-OEC integration notes
===============================

Cheviot-OEC is one flat hard block for the NIC, with a die of 325.728 um by 204.930 um (a core of
321.408 um by 200.610 um), about 121,000 standard cells and 20 SRAM macros. It runs at 900 MHz at SS (0.63 V, 100 C). It uses every metal
layer from M1 to M9 inside its outline, with signals on M1 to M7 and power on M8 and M9, so the NIC
routes nothing over it. The LEF gives the outline and every pin.

The NIC's quoted latency rests on the encode latency cap of the design plan. The cap holds only for
templates that keep the template rules, which the block does not check, so the host software that
loads templates must keep them.

Pins
====

The data flow sets the pin sides. Host streams enter and leave on the west edge, wire streams on
the east edge, and the register port on the north edge.

=================================================== ======= ==========================
pins                                                edge    place
=================================================== ======= ==========================
``host_in_*``                                       west    southern half
``host_out_*``                                      west    northern half
``wire_out_*``                                      east    southern half
``wire_in_*``                                       east    northern half
``reg_*``, ``reg_clk``, ``reg_rst_n``               north   centre
``scan_in[15:8]``, ``scan_out[15:8]``               north   east of the register port
``clk``, ``rst_n``                                  south   southwest corner
``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``    south   along the edge
=================================================== ======= ==========================

Pins on the west and east edges are on M4, and pins on the north and south edges on M5. Every
stream port is registered next to its pin.

Clocks
======

``clk`` enters at the southwest corner, where the NIC's clock spine ends. The spine's last driver is
assumed no weaker than a BUFx4. Inside, a trunk runs to the core centre and an H-tree to four taps,
with the insertion delay and skew given in the design plan under Core clock. The Liberty model
carries the insertion delay in its arcs.

The port budgets count from the mean clock arrival at our port registers, about one insertion
delay after the edge at the ``clk`` pin. The stream neighbours should therefore be clocked from the
same spine with about the same delay. Any difference between their clock and ours comes out of the
external part of the budgets below, which the NIC keeps.

``reg_clk`` enters on the north edge beside the register port. It runs at 100 MHz, asynchronous to
``clk``, and needs no phase relation to it in functional use. Every crossing between the two
clocks lies inside the block.

Port timing
===========

=================================== ============= ============== ===================================
ports                               input delay   output delay   assumed outside
=================================== ============= ============== ===================================
``host_*``                          500 ps        500 ps         BUFx2 driver, 4 fF load
``wire_*``                          556 ps        556 ps         BUFx2 driver, 4 fF load
``reg_*``                           4.0 ns        4.0 ns         BUFx2 driver, 4 fF load
``scan_*`` in ``shift``             4.0 ns        4.0 ns         BUFx2 driver, 4 fF load
=================================== ============= ============== ===================================

The delays are the part of each period spent outside the block, counted from the mean clock arrival
at the port registers of the same clock. Their minimum is 0.

Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active low, and the NIC may
assert and release them at any time. Each passes a synchronizer inside the block and then acts
synchronously, so both clocks must run while either reset is asserted. The NIC holds each reset low
for at least three cycles of the clock of its domain, and ``rst_n`` for at least eight ``clk`` cycles
at power-up.

What the ports do during and after each reset is given in the interface specification, Resets. At
the NIC level it means the following.

* A core reset discards every message inside the block. The host side and the MAC must see the same
  reset, abandon any message they were sending, and start again at the first beat of a message.
* The MAC may start a wire frame on a message's first beat, but the status in
  ``wire_out_tuser[15:8]`` arrives only on its TLAST beat. When that status is not zero, the MAC
  aborts the frame with a bad FCS. It aborts a wire message that a reset cut short before its
  TLAST beat in the same way. Neither message consumes a sequence number or makes an order-table
  insert, so the next message of that session carries the same number.
* RAM contents survive a core reset, so templates, sequence numbers and the order table need no
  reload. Every order-table insert committed before the reset is written. A register request
  pending at the reset is served afterwards, and a register access that completed before it is
  never repeated.
* A core reset clears the status counters and the encode fault log.
* A register port reset drops ``reg_ack`` and refuses requests until it ends. The register master
  then starts its handshake again from idle. A clear command cut short by it leaves the order table
  partly cleared and must be issued again.

After power-up the RAM contents are random, and the host loads them before traffic as the design
plan states under Memories.

Encode faults
=============

The exchange never sees a message that the MAC aborted, so the host must learn of it from the
block. ``ENC_FAULTS`` counts such messages, and ``ENC_FAULT_LOG`` keeps a record of each, with
its session, order index and status. The host software reads the log when
``ENC_FAULTS`` rises, to learn which orders the exchange never received. A faulty message that
finds the log full is counted but not recorded, and the next read shows this in the lost bit.
The record format is given in the interface specification, Encode faults.

Power
=====

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its power in the sustained
workload was 165.5 mW at TT on run 12's routed block, 131.3 mW of it in the macros (the kit's
typical-only SRAM power plus the assumed 2 or 4 mW for each macro), so the figure is an estimate.

The NIC feeds each rail from bumps with 16 um pads at a 50 um pitch over the whole die, the VSS
pads half a pitch from the VDD pads in both directions. The block's supply pins are its M9 straps,
given in the design plan under Power grid. Their 10 um pitch, with VSS 5 um from VDD, puts a strap
of each rail under every pad wherever the block lies on the bump grid, so a pad that lies partly
over the block still feeds it. Until the NIC's bump map fixes the offset, we take the first VDD
pad column at the block's west edge (x = 50i, y = 25 + 50j in um, VSS at x = 25 + 50i,
y = 50 + 50j). The sign-off configuration then takes source points along every strap of a rail
under the part of each pad over the die, edges and corners included (scripts/power_sources.tcl).

With that model the static drop from the bumps to the cells and macros was 1.78% on VDD and 1.75%
on VSS at TT (run 16, on run 12's routed block with the new grid), an estimate because of the SRAM
power. At the worst bump offset tried the flow's own estimate read 2.9% at a host skid RAM, so the
limit of 3% holds with little margin if the bump grid lies elsewhere. The drop in the bumps, the
package and any NIC wiring ahead of them adds to it and comes out of the NIC's own share.

Scan
====

Every flop is a muxed-D scan flop, in 16 chains balanced as the design plan gives under Scan. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. In ``shift`` the tester drives ``clk`` and
``reg_clk`` together at 100 MHz from one source, in phase at our pins, and holds ``scan_en`` high.
``scan_en`` is low in functional use. A capture cycle must pulse ``clk`` and ``reg_clk`` separately:
the register port's ``reg_clk`` flops feed ``clk`` flops and clock gates with about 400 ps less
clock insertion, which the shift constraints excuse only while ``scan_en`` is high.

Hand-off views
==============

The Makefile builds every view from the signed-off database, and again from the ECO database for
the kit update. The NIC uses the ECO views once that update is in force.

=========== ===================================================================================
view        contents
=========== ===================================================================================
GDS         the layout. The kit ships no layout for its SRAM macros, so the GDS refers to them
            by their kit names without contents.
LEF         the outline, every pin with its layer and place, supply pins on M9, and
            obstructions over the whole outline on M1 to M9
Liberty     timing models at SS and FF in ``func``, one file per corner, each written in a
            session of its own with the clock insertion inside the arcs. They are written from
            the ``func`` constraints without the driving cells of ``clk`` and ``reg_clk``, so
            the NIC's spine driver is timed only once, in the NIC's own timing.
netlist     Verilog of the routed block with scan chains and clock tree, once without and once
            with the physical cells (fill, taps and end caps, with supply pins)
SPEF        the parasitics of the routed block for SS and FF. ASAP7 has one RC set, so the two
            files hold the same values.
SDC         the block's constraints for ``func`` and ``shift``, as the timer resolves them
pin table   every port with its edge, its order along the edge, its layer and its place
=========== ===================================================================================

For timing across the boundary without the Liberty models, the NIC can read the netlist and SPEF
of the block under its own and time the whole chip flat.
