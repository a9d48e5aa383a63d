# One corner a session: with several loaded, every view would take the slow clock to output.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

set ::clock_tree_built 1

# A timing model counts the clock port's driving cell into every arc, so the view is written
# with the neighbours' driving cells left out of the constraints.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(VIEW_OUT)].spef
write_spef $spef
read_spef $spef
file delete $spef

write_timing_model -library_name lutx_top_$::env(VIEW_CORNER) -cell_name lutx_top $::env(VIEW_OUT)
