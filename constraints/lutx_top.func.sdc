set clk_period 740
set scan_mode 0
set scan_budget 300
source [file join [file dirname [info script]] lutx_top.common.sdc]
