source flow/common/pins.tcl

# Every pin is on the north edge, in one assignment for all four places in the top. The busy
# pins stay west of the macro column, because a wire from a pin above the macros must squeeze
# round their north-west corner on M2 and M4, and they fit there only at two tracks apart on
# both M3 and M5. The few test pins go above the macros.
set logic_edge [expr {$queue_left + 2.5}]

set inputs [concat \
    [lrange [bus tw_data 512] 0 255] ix_valid [bus ix_ctl 4] [lrange [bus ix_data 256] 0 127] \
    rst_n clk rs_grant tw_valid tw_table \
    [lrange [bus ix_data 256] 128 255] [lrange [bus tw_data 512] 256 511]]
place_north $inputs M5 1.2 $logic_edge

set results [concat [lrange [bus rs_data 1024] 0 511] rs_valid [lrange [bus rs_data 1024] 512 1023]]
place_north [concat [bus ring_in 8] ring_clk ring_rst_n] M3 1.2 1.9
place_north $results M3 2.1 $logic_edge

set test_start [expr {$queue_left + 10.0}]
place_north [concat scan_en test_mode [bus scan_in 17]] M5 $test_start [expr {$test_start + 3.0}]
place_north [bus scan_out 17] M3 $test_start [expr {$test_start + 3.0}]
place_north [bus ring_out 8] M3 [expr {$die_width - 2.6}] [expr {$die_width - 1.2}]
