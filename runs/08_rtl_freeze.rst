Run 08: the last RTL changes, through global routing
====================================================

Run 08 took the RTL of the changes below (commits 37b6fab and cf6379a, the frozen RTL) through
the flow of commit c3f4b4e to global routing, beside the detailed routing of run 07; the flow up to
global routing is the same in every later commit so far. The sign-off checks named here were run with
``signoff run --only`` on the stitched netlist of this RTL.

Encode fetch
------------

Gate-level simulation in run 06 broke the encode latency cap once, in the faults run from the
third random start::

  BENCH FAIL: encode latency 17 less 7 queueing for host message 288 (template 28, first beat at edge 9590)
  FIGURE enc_latency_cycles 10

The same failure shows on the RTL. The start state plays no part: the third start also draws a
different stimulus, and over 1,000 seeds of the faults run, 29 failed on the RTL in the same way.
Each failing seed has an ``ORDER_LATE`` message behind a three-beat ``PAST_FIXED`` message, in a
busy stretch with one-beat ``PAST_FIXED`` messages ahead.

``PAST_FIXED`` has three template words, no chain into beat 0 and a fixed part of one beat, so
words 1 and 2 never run. The sequencer read word 1 in the fetch's first cycle whenever a template
had two words or more, and with that read in flight the next message could not start. Each
one-beat ``PAST_FIXED`` message then held the fetch one cycle longer than its occupancy (passes
plus extra source beats) in the design plan's latency rule, and the lost cycles added up until an
``ORDER_LATE`` message reached 10 cycles less queueing. The sequencer now reads word 1 in that
cycle only when the word reaches the fixed part (``chain[0]`` set, or a fixed part longer than
one beat).

The back-to-back run gained a directed stretch of 56 messages: eight one-beat ``PAST_FIXED``
messages, then sixteen groups of a one-beat and a three-beat ``PAST_FIXED`` message and an
``ORDER_LATE`` message, with the wire output always ready.

============================================ ================ ================
case                                         before the fix   after the fix
============================================ ================ ================
faults run, seeds 1 to 1,000 (RTL)           29 fail          all pass, worst 8
back-to-back run, seeds 1 to 50 (RTL)        50 fail          all pass, worst 8
signoff gatesim, synthesized and stitched    fails from seed3 22 of 22 pass
============================================ ================ ================

Register names for the RTL comparison
-------------------------------------

``signoff run --only rtl`` on the global-routed netlist of run 06 failed::

  fail registers: 41 of 18239 registers' next states differ from the RTL: u_decoder.u_stamper.expect_session[1][0], ...
  fail macros: 4 of 2704 macro inputs differ from the RTL: u_order_table.u_bank3.u_macro/wd_in[127], ...

Synthesis had stored the decoder stamper's expected-number arrays as memories whose flops carry
other names than the RTL's, and had made the two constant top bits of an order-table entry
constants, where the RTL held them in flops without a reset. The arrays are now packed, and the
constant bits are no longer registered. On the stitched netlist of this RTL, rtl passes (39 of
57,869 compare points rest on 20,000 random cycles) and so does equiv.

Other checks on this RTL
------------------------

======================== ===========================================================
check                    result
======================== ===========================================================
design, bench            pass, all 11 runs; encode 1,000 and decode 997 beats per 1,000 cycles, encode latency 7 in the workload
coverage                 97.9% of lines, 95.8% of branches
mutants                  28 of 30, 17 of 20 (the survivors of run 06)
gatesim                  22 of 22 on the synthesized and stitched netlists
rtl, equiv               pass on the stitched netlist
======================== ===========================================================

Global routing
--------------

Synthesis gave 121,310 cells
(121,590 before). After repair at global route the worst setup slack was -116.3 ps (TNS -8.82 ns),
on the decoder's price bytes, and the worst hold slack -26.0 ps at the decoder program RAM's write
data (TNS -1.96 ns). Run 06's global route of the old RTL ended at -115.4 ps and -1.80 ns, so
placement moves the total by several nanoseconds from one netlist to the next, and the paths at
the top are the decoder's walk and scale loops in both. The changed fetch logic is not among the
worst endpoints. Not run: detailed routing and everything after it.
