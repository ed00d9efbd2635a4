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

FIGURES_PLACEHOLDER

## Tools

The project needs the `signoff` command (the sign-off tool of this machine), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, KLayout and the ORFS ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from `signoff run signoff/cheviot_oec.toml`
signs the block off.

## Build and test

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench and mutants, the flow through global placement with its checks, `signoff --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | one stage of the flow, each from the last stage whose inputs changed |
| `make picture` | the layout picture in runs/ |
| `make clean` | removes build/cheviot_oec |

Results go to build/ (a link to a cache folder on the build machine, never committed). A stage
is redone when the content of its inputs changes.
