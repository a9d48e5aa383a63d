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

# Sign-off judges slew, load and fanout by the libraries and has no noise analysis. Left on, the
# noise cures sharpened every net into or over a slice and put some 30,000 buffers into the
# strip on global routes, which then no longer routed.
set_signoff_parts -noise_cures 0

# Every port keeps its buffer, which sign-off asks for. Setup repair took out the buffer of
# rf_opd_valid, on the worst path of the top, when it was left free to.
set_opt_config -keep_port_buffers 1

source flow/common/reports.tcl

set block [ord::get_db_block]
