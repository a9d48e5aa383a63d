# One corner a session: with several loaded, every view would take the slow clock to output.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(VIEW_OUT)].spef
write_spef $spef
read_spef $spef
file delete $spef

write_timing_model -library_name lutx_slice_$::env(VIEW_CORNER) -cell_name lutx_slice $::env(VIEW_OUT)
