# CLOCKS
# The tester drives both clocks from one source in phase, so they are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# The tester holds scan shift on for the whole mode.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry twice the margin of the cells.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# TESTER PORTS ON CLK
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tester_inputs [get_ports -filter "direction == input" {host_* wire_* scan_*}]
set tester_outputs [get_ports -filter "direction == output" {host_* wire_* scan_*}]
set_input_delay {*}$core -max 4000 $tester_inputs
set_input_delay {*}$core -min 0 $tester_inputs
set_output_delay {*}$core -max 4000 $tester_outputs
set_output_delay {*}$core -min 0 $tester_outputs

# TESTER PORTS ON REG_CLK
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# RESETS
# Both reset pins are asserted and released without regard to either clock and each enters a two-flop
# synchronizer, so the pin is bounded to one core cycle and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
