# Cheviot-OEC, flat block in ASAP7: the specification's limits.

kind = "block"
kit = "asap7"
cells = 104000                      # twice the planned 52,000 instances

[limits]
ir_drop_pct = 3.0                   # static drop on each rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_128x64 = 2.0, fakeregfile_128x64 = 2.0, fakeregfile_64x64 = 2.0 }

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111                   # 900 MHz at SS

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0                    # register port, asynchronous to clk

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.033]     # hold, setup

# PORTS
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["wire_*"]
modes = ["func"]
input_ns = [0.0, 0.556]
output_ns = [0.0, 0.556]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]             # tester I/O, 4.0 ns at 100 MHz
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]               # every other port under the tester in shift
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["clk", "reg_clk"]
driver = "BUFx4_ASAP7_75t_R"        # end of the NIC's clock spine

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_enc_beats_per_kcycle"   # wire_out beats per 1,000 cycles, sustained workload
min = 990

[[goal]]
figure = "bench_dec_beats_per_kcycle"   # host_out beats per 1,000 cycles, sustained workload
min = 990

[[goal]]
figure = "bench_max_enc_latency_cycles" # first host beat to first wire beat, worst message of any run
max = 9
