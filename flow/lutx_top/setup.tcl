if {[info exists ::env(INPUT_DB)]} {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
    read_db $::env(INPUT_DB)
} else {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    link_design lutx_top
}
read_sdc $::env(SDC_FILE)

# wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# the platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(DONT_USE)

# the layout tool's own settings: no noise cures, and every port keeps its buffer (tools/)
source $::env(LAYOUT_TOOL)
layout_tool_settings

source flow/common/reports.tcl

set block [ord::get_db_block]
