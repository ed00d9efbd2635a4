Run 09: detailed routing of the frozen RTL
==========================================

Run 09 routed the global-routed database of run 08 (frozen RTL, commit cf6379a) with the flow of
commit 0169f03: 14 threads, at most four iterations, and a DRC report after each. The build machine
had the 40 GB swap file of run 07. It was stopped at 40% of its third iteration, because the
session ended before the iteration could, so there is still no routed database.

Speed and memory
----------------

Pin access took about 5 minutes and the first iteration 51, against 13 and 90 with 6 threads in
run 07, so the router does use the extra threads. The second iteration took 71 minutes. Memory
followed run 07: 36.7 GB at 30% of the first iteration and 48.3 GB at its end, with up to 11 GB
swapped out during the second.

================ ============== ================
iteration        violations     time (minutes)
================ ============== ================
first            60,947         51
second           14,788         71
third (stopped)  14,083 at 40%   24 so far
================ ============== ================

Violations after the second iteration
-------------------------------------

The report after the second iteration (route_drc.rpt-1.rpt) holds 14,788 violations, nearly all on
M2 to M4::

   6681 Lef58EolKeepOut        (4,320 on M2, 1,415 on M4, 784 on M3)
   3465 Metal Spacing          (2,690 on M3)
   1582 Short
   1510 Lef58SpacingEndOfLine  (941 on M2)
    875 Recheck
    657 Lef58CutSpacingTable   (397 on V3)

Counted in tiles of 40 by 25 um, two places hold 44% of them: the north half's logic at x = 80 to
160 um and y = 125 to 150 um, west of the decoder's RAMs, with 2,866 in two tiles, and the
encoder's logic above its header RAM at x = 160 to 280 um and y = 50 to 75 um, with 3,635 in three
tiles. No other tile holds more than 525. These are the places to read on the global router's
congestion map and to spread before the next routing.
