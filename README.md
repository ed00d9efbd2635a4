# Cheviot-OEC

Cheviot-OEC is the binary order-entry codec of our trading NIC. It encodes host orders into the
exchange's binary template messages and decodes the exchange's responses for all 256 order
sessions, restoring each order's host fields from a 1,024-entry order table. It is one flat
ASAP7 block closed at 900 MHz at the slow corner (SS, 0.63 V, 100 C), with 20 SRAM macros, and
it is carried through a late kit update by an ECO on the signed-off database.

![placed layout](runs/layout.png)

The specification is in doc/ (design plan, interface specification, design review, integration
notes). The RTL is in rtl/, the reference model in model/, the testbench in tb/, the timing
constraints by mode in constraints/, the flow in flow/ and the sign-off configuration in
signoff/.

## Status

Figures come from run 03 (runs/), which placed the RTL of commit 0add860 with the flow of
commit bf05667, and from the CI run of commit bf05667 (testbench and mutants). The block is
**not signed off**: it has been taken through detailed placement only, and no full
`signoff run` has been made yet.

| target | limit | measured | where |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) at SS | +27.9 ps setup WNS, TNS 0, after placement with ideal clocks | run 03 |
| hold at SS and FF | 8 ps uncertainty | not measured (no clock tree yet) | |
| encode latency, first host beat to first wire beat | at most 9 cycles | 7 in the workload, 8 at most over all runs | testbench, every run |
| encode throughput | 990 beats per 1,000 cycles | 1,000 | testbench, workload |
| decode throughput | 990 beats per 1,000 cycles | 997 | testbench, workload |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | signoff mutants, CI run of bf05667 |
| outline | 1.6:1 at 46% starting utilization | 321.9 x 201.2 um core, 46.0% | run 03 |
| size | about 52,000 cells | 121,611 cells at synthesis (limit 156,000) | runs 01 and 03 |
| insertion delay and skew | 350 ps, 80 ps | not built yet | |
| SLVT share | at most 25% | 0%: only LVT and RVT views are loaded up to placement | run 03 |
| static IR drop | 3% per rail | estimate 2.83% VDD, 2.64% VSS after placement; 3.07% VDD on an earlier placement (typical-only SRAM power) | design plan, Power grid |
| scan | 16 chains within 5% | flops swapped to scan flops, chains not stitched | |
| kit update ECO | no banned cell, at most 5% changed | not started | |

### Closed
- Specification (design plan, interface specification, design review, integration notes).
- Reference model and self-checking testbench: 11 runs, all passing, under 40 s together.
- RTL of every unit of the plan at full size, with all 20 macros behind wrappers.
- Constraints for `func` and `shift`, and the flow through detailed placement, with its
  placement checks and the floorplan check.
- Placed setup timing within 5% of the period (it is met).

### Open
- Clock tree, scan stitching, routing, GDS and a full `signoff run` in both modes, with coverage.
- The cell count is more than twice the plan's 52,000 (run 01).
- The `wire_in_tready` port gate's slack follows where the reset synchronizer is placed
  (run 03).
- The static IR estimate on VDD is within 0.2 points of the 3% limit, and over it on one
  earlier placement.
- Changes made after the design review have had no review outside the design work (design
  review, Changes after the review).
- Mutant survivors (the bars are met, 28 of 30 and 17 of 20): a comparison bit with no effect and
  a clock gate's test pin, which no port-level test can show; in control logic, two reset values
  of a tag and a pointer whose start value never shows at a port, and the encoder's
  `word_in_next_beat` test (`begin_words > 1` made `> 0`), which a one-word template spread over
  three beats did not catch. That last one wants a better test.

## Tools

The project needs the `signoff` command (the sign-off tool of this machine), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, KLayout and the ORFS ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from `signoff run signoff/cheviot_oec.toml`
signs the block off.

## Build and test

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench and mutants, the flow through global placement with its checks (in build/ci), `signoff --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | one stage of the flow, each from the last stage whose inputs changed |
| `make picture` | the layout picture, build/cheviot_oec/placed.png (runs/layout.png is a copy) |
| `make clean` | removes build/cheviot_oec |

Results go to build/ (a link to a cache folder on the build machine, never committed). A stage
is redone when the content of its inputs changes. `make ci` took 14 minutes on 15 cores from an empty
clone with an empty HOME (commit df984d8). It runs the mutants (9 minutes at 4 threads) beside the
flow, and the flow in build/ci places without the timing-driven mode, which only the main build
uses.
