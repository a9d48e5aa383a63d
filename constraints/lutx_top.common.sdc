# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register file macro has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# test mode
# test_mode is held by the tester for the whole of a mode, high in shift mode so that the reset pins act directly
set_case_analysis $scan_mode [get_ports test_mode]

# neighbouring blocks
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# register file
set rf_inputs [get_ports {rf_opd_valid rf_opd_data[*] rf_res_ready}]
set rf_outputs [get_ports {rf_opd_ready rf_res_valid rf_res_vmask[*] rf_res_tag[*] rf_res_data[*]}]
set_input_delay {*}$clk_reference -max 300 $rf_inputs
set_input_delay {*}$clk_reference -min 0 $rf_inputs
set_output_delay {*}$clk_reference -max 300 $rf_outputs
set_output_delay {*}$clk_reference -min 0 $rf_outputs

# sequencer
set sq_inputs [get_ports {sq_op_valid sq_op_data[*]}]
set sq_outputs [get_ports sq_op_ready]
set_input_delay {*}$clk_reference -max 370 $sq_inputs
set_input_delay {*}$clk_reference -min 0 $sq_inputs
set_output_delay {*}$clk_reference -max 370 $sq_outputs
set_output_delay {*}$clk_reference -min 0 $sq_outputs

# control ring
set_input_delay {*}$ring_reference -max 4000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_reference -max 4000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {ring_out[*]}]

# resets
# rst_n and ring_rst_n are asynchronous to both clocks and enter through two-flop synchronizers, so setup is only bounded, by one clk period, to keep each pin near its first stage
# The bound names the first stages, because the test-mode bypass behind each synchronizer is a gate in which the timer still sees the pin with test_mode at 0, and a bound on the whole fanout put one clk period on every reset in the die.
set_max_delay 740 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_reset.u_sync.stage1*/D}]
set_max_delay 740 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins {u_ring_reset.u_sync.stage1*/D}]
# for the same reason no hold time is owed to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock crossings
# clk and ring_clk are asynchronous. Every path from clk to ring_clk ends at a synchronizer or at a ring copy of a counter, loaded only while the snapshot is held by its request and acknowledge loop, so setup is bounded by one clk period
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# every path from ring_clk to clk ends at a synchronizer or at a clk copy of a ring register, loaded only while the register is held, so setup is bounded alike
set_max_delay 740 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# a first synchronizer stage owes no hold time, and a held value is loaded only after its handshake has passed a synchronizer
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the same holds for every path from ring_clk to clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# scan chains, 15:0 on clk and 16 on ring_clk
set clk_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$clk_reference -max $scan_budget $clk_chains_in
set_input_delay {*}$clk_reference -min 0 $clk_chains_in
set_output_delay {*}$clk_reference -max $scan_budget $clk_chains_out
set_output_delay {*}$clk_reference -min 0 $clk_chains_out
set_input_delay {*}$ring_reference -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_reference -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[16]}]
