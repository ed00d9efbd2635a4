Run 20: a clean build of the frozen RTL into detailed routing
=============================================================

Run 20 rebuilt the RTL frozen at commit 79c3810 from an empty build folder with the flow of commit
00ebb14 (`make groute`, then `make route`): the stages of run 18, the router on 1.14 um gcells
(run 19) and the router's database written after each iteration. Placement, clock tree and global
routing used 6 and 8 threads, the router 14. Apart from a few short scripts, nothing
else ran on the machine during the route.

Stages to global routing
------------------------

=============================== =================== ===================
figure                          run 18              run 20
=============================== =================== ===================
global route, setup WNS / TNS   -16.4 ps / -0.04 ns -9.6 ps / -0.03 ns
global route, hold at FF        -5.0 ps             +2.8 ps
overflow                        0                   0
wire length (global)            1,767,863 um        1,766,140 um
design area                     35,374 um2          35,386 um2
stage times (s)                 n/a                 synth 134, global 442, detail 87, cts 598, groute 1,134
=============================== =================== ===================

Timing is on the flow's parasitics (placement estimates before the tree, global routes after it),
setup at SS and hold at FF. Synthesis, floorplan, grid, scan, gates and stitch took under 3.5
minutes together.

Detailed routing
----------------

Pin access took 3.5 minutes (48.8 CPU minutes). The router's own lines after each iteration::

  [INFO DRT-0199]   Number of violations = 61353.
  [INFO DRT-0267] cpu time = 08:29:30, elapsed time = 00:38:46, memory = 26077.21 (MB), peak = 31850.23 (MB)
  [INFO DRT-0199]   Number of violations = 9206.
  [INFO DRT-0267] cpu time = 14:39:46, elapsed time = 01:08:42, memory = 27147.34 (MB), peak = 34865.36 (MB)

========== ============ ========== ========== ======================================
iteration  violations   elapsed    peak       largest classes
========== ============ ========== ========== ======================================
0          61,353       38.8 min   31.9 GB    M2 eolKeepOut 16,590, M2 recheck 10,066
1          9,206        68.7 min   34.9 GB    M2 eolKeepOut 3,819, M3 spacing 1,058
========== ============ ========== ========== ======================================

Iteration 0 gave nearly the count of run 19 (61,292) in 38.8 minutes against 89 there, with the
same 14 threads and 8.5 hours of CPU time (13.1 cores busy). Run 19 shared the machine with other
jobs, so its iteration times measured the load as much as the router. Iteration 1 fell to 9,206
violations (run 12, on 0.57 um gcells: 10,024 after its second iteration), of which 3,819 are M2
end-of-line keep-out and 298 M2 shorts.

The router wrote no wire on M1, M8 or M9 in either iteration (wire length 0 on each), although the
routing stage gives it no -bottom_routing_layer or -top_routing_layer; it keeps to the global
routes' M2 to M7.

The report after iteration 1 (route_drc.rpt-1.rpt, 7,634 entries) was sorted by the units of the
nets that each entry names and by 40 x 25 um tile of its lower left corner:

===================================== ========== =====================================
place                                 entries    note
===================================== ========== =====================================
u_encoder/u_crossbar                  2,211      29%
u_decoder/u_scale                     1,440      19%
top-level and unnamed nets            1,428      ports, clock nets, buffers
u_decoder/u_walk                      569
u_order_table                         470
VDD or VSS among the sources          293        4% (run 12: 2,685 of 10,024)
tile x 120-160 um, y 125-150 um       560        the densest tile of run 13 as well
tiles x 160-280 um, y 50-75 um        1,461      four tiles in a row
===================================== ========== =====================================

The grid's via stacks are no longer a main cause. Half of what is left lies in the two dense
places that runs 09 to 13 found, so pin access there is the next target.

The route was in its iteration 2 when this record was written, at 90% after 50.8 minutes with
7,797 violations counted so far (the router's progress line). The
database after each iteration stays in the build folder while the stage runs.

What went unchecked
-------------------

* The router's later iterations and its final count; the stage had not ended.
* The remaining violations beyond the count by unit and tile above: the iteration snapshots were
  not opened, and no violation was looked at in the layout.
* Everything after routing: the routed-block repair stage, the final stage, GDS, views, the own
  checks and sign-off.
* No clock-tree trial and no trial on the dense places (padding of the high-pin cells) ran beside
  the route, so the clock tree and the dense places stand as in run 18.
