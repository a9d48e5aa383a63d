# Stages from the clock tree on time both modes at SS and FF in one session, with each slice view
# at its own corner and the queue macros' typical view at both. The shift mode has paths of its
# own, such as the reset bypass under test_mode, so it is repaired with the functional one.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
source flow/common/closing.tcl
read_modes
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE)

# the layout tool's own settings: no noise cures, and every port keeps its buffer (tools/)
source $::env(LAYOUT_TOOL)
layout_tool_settings

set_routing_layers -signal M2-M7 -clock M4-M7

source flow/common/reports.tcl
source [file join [file dirname [info script]] reports.tcl]

set block [ord::get_db_block]
