Run 03: placed baseline
=======================

The whole flow from synthesis through detailed placement, run from commit 0add860 of the RTL
and the flow as committed with the layout picture, in build/final (make BUILD=build/final place),
at 6 threads.

========================== ==================================
figure                     value
========================== ==================================
synthesized cells          121,611 (18,162 flops, 177 clock gates, 20 macros)
cell area at floorplan     15,395 um2, macros 14,393 um2
core                       321.9 x 201.2 um, 46.0% utilization
placed area                31,178 um2, 48% of the core
setup WNS at SS            +27.9 ps (global placement +27.2 ps)
setup TNS at SS            0
========================== ==================================

Stage times: synthesis 179 s, floorplan 13 s, power grid 151 s, scan swap 10 s, global
placement 480 s, detailed placement 235 s. Peak memory 2.3 GB.

The worst endpoints are the decoder sequencer's head-item registers and the wire_in_tready port
gate::

    u_decoder/u_sequencer/item_header[10]/D (SDFHx1_ASAP7_75t_L) 1059.35 1031.45   27.91 (MET)
    wire_in_tready (output)               522.00  488.68   33.32 (MET)

The port gate is driven by the core reset synchronizer, which the placer puts beside the rst_n
pin at the southwest corner, 300 um from the east ports. Its slack moved between -52 ps and
+33 ps from run to run as the placement changed. A placement constraint for the synchronizer,
or a per-side copy of the port gating, is the fix for the clock-tree stage.

Not run here: clock-tree synthesis, hold, routing, parasitic extraction, and every sign-off
check beyond the early run (which passed lock, placement taps, sdc, constrained and exceptions
on the main build's global placement).
