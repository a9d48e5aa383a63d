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

# Sign-off judges slew, load and fanout by the libraries and has no noise analysis. Left on, the
# noise cures sharpened every net into or over a slice and put some 30,000 buffers into the
# strip on global routes, which then no longer routed.
set_signoff_parts -noise_cures 0

# Every port keeps its buffer, which sign-off asks for. Setup repair took out the buffer of
# rf_opd_valid, on the worst path of the top, when it was left free to.
set_opt_config -keep_port_buffers 1

set_routing_layers -signal M2-M7 -clock M4-M7

source flow/common/reports.tcl
source [file join [file dirname [info script]] reports.tcl]

set block [ord::get_db_block]
