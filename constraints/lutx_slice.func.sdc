set clk_period 740
set test_mode_value 0
set scan_budget 300
source [file join [file dirname [info script]] lutx_slice.common.sdc]

# scan enable
# scan_en is timed as a data input in this mode, so that repair sees the shift paths and pads them for hold in the same run
set_input_delay {*}$clk_reference -max 300 [get_ports scan_en]
set_input_delay {*}$clk_reference -min 0 [get_ports scan_en]
