source [file join [file dirname [info script]] corners.tcl]

# The tree builder would give the macros a tree of their own, so their clock pins are taken off
# and hung on the register tree once it stands.
set macro_clocks [detach_clock_pins $queue_master clk]

# clock tree
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 25 -apply_ndr half

# port budgets follow the tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

attach_clock_pins $macro_clocks clk 0.55 BUFx12f_ASAP7_75t_L 60
report_cts -out_file [file join $::env(STAGE_DIR) cts_tree.txt]
estimate_parasitics -placement
report_corners cts_tree

# repair of both modes at both corners
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corners cts
write_stage
