set clk_period 10000
set scan_mode 1
set scan_budget 4000

# scan enable
# scan_en is high for the whole of this mode, so only the shift paths are timed
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] lutx_top.common.sdc]
