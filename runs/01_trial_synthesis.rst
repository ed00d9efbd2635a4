Run 01: trial synthesis and window depth
========================================

The first synthesis of the whole RTL (flow/synth.tcl, hierarchy kept for the engines and
units, LVT flops, LVT and RVT logic mapped for delay at 1,111 ps at SS) was run at three
window depths. Only ``WINDOW_BYTES`` in the package changed between them.

============== ========== ======== ==================== ================
WINDOW_BYTES   cells      flops    cell area (um2)      with macros
============== ========== ======== ==================== ================
32             114,928    16,228   13,910               28,300
40 (planned)   120,767    16,412   14,610               29,000
48             125,897    16,622   15,210               29,600
============== ========== ======== ==================== ================

Cell area is Yosys's total less the 14,393 um2 of the 20 macros.

The plan expected about 52,000 cells and about 8,100 um2 of cells. Every depth is more than
twice that, so the window does not decide the size here: it moves the count by 5% either way.
The largest units at 40 bytes were the decoder's walk stage (28,900 cells, the window buffer and
the 32 lane multiplexers at any byte offset), the encoder's crossbar (20,100, with the per-lane
state that merges a beat's passes), the encoder's out stage (9,000), each skid buffer (8,500) and
the decoder's scale stage (7,300). The plan's estimates left out the pass merging and the
per-lane bookkeeping, and counted about 11,000 flops against the 16,400 found.

We set ``WINDOW_BYTES`` to 32, the depth nearest the planned count, and keep the larger count
as an open point against the plan. The locked size limit (1.5 times 104,000 cells) is met at
every depth. With no tail, a source field that crosses a 32-byte source beat boundary lies in
no window, so a template splits such a copy into two fields, and a price, sequence number or
order ID never crosses one. The template rules in the design plan say so.

Not done here: timing of these netlists (the placed runs that follow judge it), and any rework of
the largest units to bring the count toward the plan.
