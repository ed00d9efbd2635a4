Run 19: the router's memory, and shift hold on the register port
================================================================

Run 19 took run 18's global-routed database (RTL of commit 79c3810) into detailed routing with the
routing stage of commit f6ab2ca, 14 threads, after a cause of the router's memory had been read in
its own data structures. The same database served to time shift-mode hold with the exception of
commit 86268da. The run was stopped in the router's second iteration by the end of the working
session; no routed database was written.

Router memory: the cause
------------------------

Runs 07, 12 and 13 showed the router's memory growing through its first iteration to 30 to 48 GB
whatever the grid or the allocator. The router (OpenROAD 26Q2, ``FlexDR::searchRepair``) cuts the
die into workers of seven gcells on a side and runs them in four checkerboard batches of up to
``BATCHSIZE`` workers each, about a quarter of the die. A finished worker is not released: it is
committed to the design and freed only at the end of its batch (``DR:end_batch``), so all workers
of a batch are held at once. Each holds its routing data and the checker's shapes of its extended
box, the route box bloated by ``MTSAFEDIST`` (2 um) on every side. With the global router's 0.57 um
gcells a route box is 4 um on a side and its extended box 8 um, so the held area is four times the
routed area. This is why the memory follows the die rather than the violations.

The fix: detailed routing runs on gcells twice as large (1.14 um, ``droute_gcell_factor`` in
flow/settings.tcl, ``coarsen_gcell_grid`` in flow/droute_grid.tcl). A worker is then 8 um on a
side and its extended box 12 um, 2.25 times the routed area. The global router's grid is put back
after detailed routing, so that later global routing (the routed-block repair, the kit ECO) sees
the grid that it was tuned on.

A trial on run 18's database (the same router settings, only the gcells changed) compared the
router's own progress lines at 30% of iteration 0:

=================================== ====================== ======================
figure at 30% of iteration 0        0.57 um gcells (run 18) 1.14 um gcells (trial)
=================================== ====================== ======================
resident memory                     36.5 GB                23.8 GB
violations                          11,550                 9,084
=================================== ====================== ======================

Detailed routing of run 19
--------------------------

The router's own progress lines of iteration 0, 1.14 um gcells, 14 threads:

============ ========== ========== ============
progress     elapsed    memory     violations
============ ========== ========== ============
10%          0:05:08    13.6 GB    0
30%          0:16:52    24.7 GB    9,084
60%          0:41:40    n/a        17,974
80%          1:01:42    n/a        28,824
100%         1:29:15    n/a        39,498
end of iter. 1:29       32.0 GB    61,292
============ ========== ========== ============

Pin access took 7.6 minutes before it. The peak resident memory of the router was 32.0 GB
(run 12: 47.7 GB with a swap file; run 18 at 0.57 um: 42.5 GB at 60%), so a full routing now fits
this machine's 48 GB without swap. The count at the end of the iteration (61,292) is higher than
run 12's 53,321 for its first iteration; its largest classes were M2 end-of-line keep-out
(16,911), the router's recheck markers (about 21,000), M2 end of line (2,494), M3 spacing (2,278)
and shorts (about 3,800). Iteration 1 reached 40% after 39 minutes with 47,803 violations, and the
run was stopped there.

At about 90 minutes for each of the first three iterations, which rip up and route every net,
the routing stage takes more than four hours on this netlist, and the full pass from a clean
checkout does not fit six hours with the sign-off run. The time per iteration, not the memory, is
now the limit. Its cause has not been read: the report of iteration 0 was not kept.

Shift hold on the register port
-------------------------------

The register port's held data (``reg_clk``, about 80 ps of insertion at SS) reaches ``clk`` scan
flops (about 480 ps) and eight clock-gate enables. In shift mode the tester drives both clocks as
one, and hold on these paths missed by 424.0 ps at SS on 74 endpoints in run 18. The paths end on
D pins of scan flops whose SE is held at 1 by case analysis in shift mode, so that D is not
captured in shift, and on ICG enables whose SE is held at 1 too. constraints/shift.sdc excuses
reg_clk hold on exactly these 66 D pins and 8 ENA pins (section "REGISTER PORT INTO CLK"), and
``make check-shift-exception`` (scripts/check_shift_exception.tcl) proves on the database that each
excused pin's SE comes from ``scan_en`` through buffers only, with five planted faults in
tests/cases that it must fail on. The choice and its reason stand in the design plan (Scan).

============================ ============================== ==============================
figure, run 18's groute DB   without the exception           with it
============================ ============================== ==============================
shift hold at SS             -424.0 ps, 74 endpoints         met
shift hold at FF             -278.6 ps                       met
============================ ============================== ==============================

The pin list names this netlist's synthesis names; a new synthesis that renames them makes the
check fail rather than pass.

What went unchecked
-------------------

* The router's second and later iterations, its final count, and every check on a routed database.
* The router's per-iteration reports (``route_drc.rpt-N.rpt``) were not kept, so the places and
  nets of the 61,292 violations were not read.
* Shift hold at TT, and shift setup, on this database.
* The routed-block repair stage (flow/eco.tcl) ran on run 12's routed database up to its global
  routing, with one thread: setup at SS from -18.5 to +7.1 ps, hold at FF from -7.8 to +10.0 ps
  and at SS +27.1 ps, 32 slew and 2 capacitance misses repaired with 39 buffers, 129 hold buffers,
  954 nets to route again. Its global routing had not finished writing its database when the
  session ended, and its detailed routing has not run.
