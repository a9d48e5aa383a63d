source [file join [file dirname [info script]] setup.tcl]
source flow/common/pins.tcl
source flow/common/stitch.tcl

# 16 chains on clk and one on ring_clk, none ending on a synchronizer's first stage
set rows [stitch_chains clk [lrange [bus scan_in 17] 0 15] [lrange [bus scan_out 17] 0 15] -avoid_last *.stage1*]
lappend rows {*}[stitch_chains ring_clk [list scan_in\[16\]] [list scan_out\[16\]] -avoid_last *.stage1*]
write_chains [file join $::env(STAGE_DIR) chains.tsv] $rows
global_connect

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage stitch
write_stage
