Run 07: detailed routing of run 06's database, and the ECO stage
===============================================================

Run 07 routed the global-routed database of run 06 (RTL of commit 0add860) again, with the flow of
commits e2f0331 and 301a975. It was stopped in its second iteration, because the remaining
iterations could not end within the session, and the RTL of run 08 was routed instead. There is
still no routed database of this RTL.

Memory and threads
------------------

Run 06 had stopped for lack of memory with 8 threads, and the common advice is that the router's
memory grows with its thread count. Two tries followed.

* 4 threads with two malloc arenas (``MALLOC_ARENA_MAX=2``): pin access had used 136 CPU minutes
  after 43 minutes and was not finished, against 71 CPU minutes for all of it with 8 threads in
  run 06. The process had made 49 million voluntary context switches, so the threads were waiting
  on the allocator's locks. Stopped.
* 6 threads, default arenas: pin access took about 13 minutes and the first iteration 90.

================== ========================== ==========================
first iteration    run 06, 8 threads (GB)     run 07, 6 threads (GB)
================== ========================== ==========================
10%                15.3                       17.1
20%                28.9                       34.7
60%                39.3                       40.2
80%                44.9                       45.9
end                killed at 49.0             48.8
================== ========================== ==========================

The memory follows the routed area, not the thread count. The build machine has 48 GB; a 40 GB
swap file added to it (not part of the project) carried the end of the first iteration, with
about 1.3 GB swapped out. The first iteration ended with::

  [INFO DRT-0199]   Number of violations = 59634.

At 90 minutes an iteration, with 6 of the 15 cores, the 30 iterations allowed could not end within
the session. The routing stage now uses 14 threads and stops after four iterations, writes a DRC
report after each, and the ECO stage's router carries on from its wires. Which rules the 59,634
violations break was not read, because the router writes its report only at the end of a run.

What limits setup at global route
---------------------------------

Read on run 06's global-routed database (global-route parasitics, SS). Of the 152 failing
endpoints, one has hold buffers on its path; the others are logic paths of the decoder's walk and
scale, and in the worst of them the clock takes 122 ps from the budget::

  launch  u_decoder/u_walk/current_last   clock 613.1 ps (late)   via clkbuf_leaf_186_clk_regs  115.7 ps
  capture u_decoder/u_walk/beat[2]        clock 490.9 ps (early)  via clkbuf_leaf_126_clk_regs   45.2 ps
  slack -82.3 ps

``clkbuf_leaf_186_clk_regs`` drives only 6.6 fF but takes 115.7 ps, because its input comes from
``clkbuf_5_4_0_clk_regs``, a BUFx12 with 14 leaf buffers and 47.1 fF on its net. The leaves of
that branch and its neighbours (``clkbuf_leaf_170`` to ``_189``) drive 106 of the 257 registers
whose late clock arrival is above 600 ps, out of 18,093 registers between 500 and 680 ps; the
gated trees of the wire skid buffer's sides drive another 90. These are the first things to fix in
the clock stage.

The one path with hold buffers is a host skid RAM's write data behind eleven BUFx2 (RVT), -115.4 ps
at SS, while its hold slack at FF is +343.3 ps. All 3,628 hold buffers of the database are BUFx2,
none of the delay cells that the repair may use; the chain was built before the tree's final RAM
clocks and is far longer than hold now needs.

Netlist checks on run 06's netlist
----------------------------------

``signoff run --only`` on the global-routed database with the open clock-gate pin joined and the
RAM clock nets renamed, as the routing and final stages do:

=========== ======= ============================================================================
check       result  note
=========== ======= ============================================================================
structure   pass    one listed latch, three listed constant outputs
equiv       pass    compared with ``scan_en`` at 0
crossings   pass
rtl         fail    41 registers and 4 RAM inputs differ from the RTL (names, see run 08)
=========== ======= ============================================================================

ECO stage
---------

The ECO stage (flow/eco.tcl, flow/extract.tcl) was developed on a small routed block of the flow
platform's examples, with a hold margin raised to force changes. Two versions failed:

* With the routed block loaded, ``repair_timing`` estimates each changed net from global routes
  and stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_496_/CON' and net '_075_'

* Extraction in the same session rewrote the router's wires, and the ECO's router then failed on
  nets that the repair had not touched::

    Error: net100 4 pin not visited #guides = 27
    [ERROR DRT-0206] checkConnectivity error.

The stage now extracts in a session of its own that saves nothing, reads that SPEF into both
corners over placement estimates, removes the wires of the nets at endpoints within the margins so
that changed nets are estimated from placement, repairs, legalizes, and removes the wires of every
net whose pins, cells or places changed. On the test block that was 124 nets, routed again from 32
violations to none in four iterations, and the worst hold slack went from -11.6 to +15.8 ps at SS
against the raised margin of 15 ps. The stage has not yet run on this design.
