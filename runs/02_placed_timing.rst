Run 02: placed setup timing and its fixes
=========================================

Each run below is the project flow from synthesis through global placement and
``repair_design`` (flow/global.tcl), timed at SS with constraints/func.sdc: ideal clocks, 5%
derates (10% on the SRAM macros), 33 ps of setup uncertainty and the port budgets. Scan flops
are in. The goal for this stage is a worst slack no worse than -55 ps, 5% of the period.

======= ============================================== =========== ========= =========== ==========
run     change                                         logic Vt    WNS (ps)  TNS (ns)    area (um2)
======= ============================================== =========== ========= =========== ==========
02a     first integration, 40-byte window              LVT, RVT    -526      -1,187      31,327
02b     32-byte window, order table write selects      LVT, RVT    -390      -111        30,928
02c     encoder accept registered, skid buffer and     LVT, RVT    -177      -155        30,958
        reset distribution reworked
02d     as 02c                                         LVT         -46       -0.39       30,624
======= ============================================== =========== ========= =========== ==========

Area is the placed standard cells and macros as OpenROAD reports it.

02a. The worst paths (tool lines from the report) were::

    u_decoder/u_sequence.u_macro/wmask_in[63] (fakeregfile_128x64) 1028.00 1553.95 -525.95 (VIOLATED)
    u_host_skid/side_store[31][4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)              -391   slack (VIOLATED)
    u_encoder/u_sequencer/insert_entry[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)        -346   slack (VIOLATED)

The skid buffer offered a beat, the encoder turned its valid into a ready through about 17
levels (the register-access arbitration and the stall logic), and the ready came back into the
skid buffer's pointer arithmetic and the write enables of 960 side flops. The decoder used its
header RAM's output in the same cycle to steer the sequence RAM and the next fetch. One reset
flop drove all 16,000 flops.

02c. The encoder now decides its accept from registers, and decides a register steal a cycle
ahead. The skid buffer writes every accepted beat into its store, whatever the engine does, so
its write enables depend on the port register alone. Each unit takes its reset from a register
of its own. The encoder then met timing. What was left was the decoder: its header RAM output
into the next fetch (-177 ps), the walk stage (-160 ps) and the walk into the scale stage.

02d. ABC had mapped much of the logic to RVT. With LVT alone offered for logic the decoder's
paths gained about 130 ps, and the worst path left was the walk stage's window offset into
the scatter registers::

    u_decoder/u_scale/scatter[341]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1059.57 1105.75  -46.18 (VIOLATED)

LVT logic costs leakage, not area: the cell area fell slightly. SLVT stays out of synthesis and
is left for repair, as the plan's margins require.

Not checked in these runs: hold, clock-tree timing and routed parasitics, which come with the
clock tree and routing.
