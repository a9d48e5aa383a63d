# Stages from the clock tree on time both modes at SS and FF in one session, with the macros'
# typical view at both corners. The shift mode has paths of its own, such as the reset bypass
# under test_mode, so it is repaired with the functional one.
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
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M6 -clock M4-M6

source flow/common/reports.tcl

set block [ord::get_db_block]
set queue_master fakeram7_64x256
