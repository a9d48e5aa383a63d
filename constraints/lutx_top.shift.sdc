set clk_period 10000
set scan_mode 1
set scan_budget 4000
source [file join [file dirname [info script]] lutx_top.common.sdc]
