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
    link_design lutx_slice
}
read_sdc $::env(SDC_FILE)

# wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(DONT_USE)

source flow/common/reports.tcl

set block [ord::get_db_block]

# outline, derived in Budgets of lutx_slice
set die_width 109.296
set die_height 194.4
set core_margin 1.08

# overflow-queue macros, one column on the east edge
set queue_master fakeram7_64x256
set queue_pitch 47.52
set queue_bottom 2.16
