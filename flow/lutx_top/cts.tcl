source [file join [file dirname [info script]] corners.tcl]

# The tree builder would give the queue macros a tree of their own, so the gates of their clocks
# are taken off and hung on the register tree once it stands, late enough that the enables from
# the shared queue control reach them. The read data has a short path to T1 beside its file.
# The slices stay on the tree as sinks whose own insertion delay, from their views, the top's
# registers are balanced against.
set bank_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {u_ram\.u_(write|read)_gate\.} [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    lappend bank_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# clock trees
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 25 -apply_ndr half

# port budgets follow the tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

attach_clock_pins $bank_clocks clk 0.7 BUFx12f_ASAP7_75t_L 60
report_cts -out_file [file join $::env(STAGE_DIR) cts_tree.txt]
estimate_parasitics -placement
report_top cts_tree

# repair at both corners
repair_design_with_case_ports
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_top cts
write_stage
