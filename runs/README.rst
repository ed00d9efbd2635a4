Runs
====

One row per run that decided something. Timing is setup at SS with ideal clocks, before the
clock tree. Hold, global-route overflow and DRC come with the clock-tree and routing stages and
are not measured yet.

======= ======================================== ============== ========= ========== ====== ========== ===== ============
run     change                                   stage reached  WNS (ps)  TNS (ns)   hold   overflow   DRC   area (um2)
======= ======================================== ============== ========= ========== ====== ========== ===== ============
01      trial synthesis at windows 32, 40, 48    synthesis      n/a       n/a        n/a    n/a        n/a   28,300 (32)
02a     first integration, 40-byte window        global place   -526      -1,187     n/a    n/a        n/a   31,327
02b     32-byte window, order-table selects      global place   -390      -111       n/a    n/a        n/a   30,928
02c     encoder accept, skid buffer, resets      global place   -177      -155       n/a    n/a        n/a   30,958
02d     logic mapped to LVT alone                global place   -46       -0.39      n/a    n/a        n/a   30,624
03      decoder timing rework, baseline          detail place   +27.9     0          n/a    n/a        n/a   31,178
======= ======================================== ============== ========= ========== ====== ========== ===== ============

Area includes the 14,393 um2 of macros. The records: 01_trial_synthesis.rst, 02_placed_timing.rst
and 03_placed_baseline.rst. The picture of run 03 is layout.png.
