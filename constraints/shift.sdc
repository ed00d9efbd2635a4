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

# REGISTER PORT INTO CLK
# With scan_en held high these clk flops load their scan input and these clock gates pass the clock,
# but the kit's scan flop checks hold on D and its clock gate on ENA whatever SE is. The hold check
# from reg_clk is removed on exactly the D and ENA pins that the register port's reg_clk flops reach,
# and scripts/check_shift_exception.tcl fails unless each SE comes from scan_en.
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins {
  u_reg_port/u_access/access_lane[0]$_DFFE_PP_/D
  u_reg_port/u_access/access_lane[1]$_SDFFCE_PP0P_/D
  u_reg_port/u_access/access_read$_DFFE_PP_/D
  u_reg_port/u_access/dec_ram_request$_SDFFCE_PP0P_/D
  u_reg_port/u_access/enc_ram_request$_SDFFCE_PP0P_/D
  u_reg_port/u_access/header_word$_DFFE_PP_/D
  u_reg_port/u_access/ram_address[*]$_DFFE_PP_/D
  u_reg_port/u_access/ram_select[0]$_DFFE_PP_/D
  u_reg_port/u_access/ram_select[1]$_SDFFCE_PP0P_/D
  u_reg_port/u_access/read_word[*]$_DFFE_PP_/D
  u_reg_port/u_access/sequence_word$_DFFE_PP_/D
  u_reg_port/u_access/state[1]$_DFF_P_/D
  u_reg_port/u_access/state[2]$_DFF_P_/D
  u_reg_port/u_access/table_clear$_SDFFCE_PP0P_/D
  u_reg_port/u_access/table_index[8]$_SDFFCE_PP0P_/D
  u_reg_port/u_access/table_index[9]$_SDFFCE_PP0P_/D
  u_reg_port/u_access/table_request$_SDFFCE_PP0P_/D
  u_reg_port/u_counters/log_count[0]$_SDFF_PP0_/D
  u_reg_port/u_counters/log_count[1]$_SDFF_PP0_/D
  u_reg_port/u_counters/log_count[2]$_SDFF_PP0_/D
  u_reg_port/u_counters/log_count[3]$_SDFF_PP0_/D
  u_reg_port/u_counters/log_count[4]$_SDFF_PP0_/D
  u_reg_port/u_counters/log_lost$_SDFFE_PP0P_/D
  u_reg_port/u_counters/log_read_slot[0]$_SDFFE_PP0P_/D
  u_reg_port/u_counters/log_read_slot[1]$_SDFFE_PP0P_/D
  u_reg_port/u_counters/log_read_slot[2]$_SDFFE_PP0P_/D
  u_reg_port/u_counters/log_read_slot[3]$_SDFFE_PP0P_/D
  u_reg_port/u_request_sync.meta$_DFF_P_/D
  u_reg_port/u_access/g_lane[*].u_gate.u_cell*/ENA
}]

# RESETS
# Both reset pins are asserted and released without regard to either clock and each enters a two-flop
# synchronizer, so the pin is bounded to one core cycle and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
