# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the overflow-queue macro has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# test mode
# test_mode is held by the tester for the whole of a mode, so each mode times the slice at its own value
set_case_analysis $test_mode_value [get_ports test_mode]

# the top's cells at the ports
# A timing model counts the clock port's driving cell into every arc, so the slice's timing views are written with timing_view set and no driving cell.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# index and table write, from T2 at the die centre
set t2_inputs [get_ports {ix_valid ix_ctl[*] ix_data[*] tw_valid tw_table tw_data[*]}]
set_input_delay {*}$clk_reference -max 350 $t2_inputs
set_input_delay {*}$clk_reference -min 40 $t2_inputs

# grant, from G1 at the north edge of the die
set_input_delay {*}$clk_reference -max 350 [get_ports rs_grant]
set_input_delay {*}$clk_reference -min 40 [get_ports rs_grant]

# result, to T3 in the strip above the slice
set t3_outputs [get_ports {rs_valid rs_data[*]}]
set_output_delay {*}$clk_reference -max 200 $t3_outputs
set_output_delay {*}$clk_reference -min -12 $t3_outputs

# reset, from the top's synchronizer
set_input_delay {*}$clk_reference -max 450 [get_ports rst_n]
set_input_delay {*}$clk_reference -min 40 [get_ports rst_n]

# control ring
set ring_inputs [get_ports {ring_rst_n ring_in[*]}]
set_input_delay {*}$ring_reference -max 4000 $ring_inputs
set_input_delay {*}$ring_reference -min 40 $ring_inputs
set_output_delay {*}$ring_reference -max 4000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {ring_out[*]}]

# clock crossings
# clk and ring_clk are asynchronous, and every path between them is a synchronized toggle or handshake whose data is held stable for several cycles, so hold is not checked and setup is bounded by one clk period
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 740 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# the ring reset also enters a clk synchronizer, and its bound counts from the ring_clk edge at the top, so it is the port's own budget plus one clk period
set_max_delay 4740 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]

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
