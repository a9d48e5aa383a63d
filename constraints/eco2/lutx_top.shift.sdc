source [file join [file dirname [info script]] .. lutx_top.shift.sdc]

# reset pin into the readies
# With test_mode high, rst_n reaches sq_op_ready and rf_opd_ready through the reset bypass and the
# readies' gates, a path from pin to pin that no clock launches. It is bounded by one clk period of
# this mode, the ports' output budgets included.
set_max_delay $clk_period -from [get_ports rst_n] -to [get_ports {sq_op_ready rf_opd_ready}]
