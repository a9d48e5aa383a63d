set clk_period 740
set scan_mode 0
set scan_budget 300

# scan enable
# scan_en is low for the whole of this mode. The shift paths are timed and repaired in the shift mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lutx_top.common.sdc]
