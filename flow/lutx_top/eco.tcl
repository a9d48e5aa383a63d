set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set base [file join $::env(STAGE_DIR) eco]
set route_args {-bottom_routing_layer M2 -top_routing_layer M7}
source [file join [file dirname [info script]] route_settings.tcl]
strip_route_settings $block

# markers left by the route stage
# The detailed route of the whole top can end with markers that the mending step leaves, and
# extraction refuses a layout with shorts, so the router works on them again first.
remove_fillers
detailed_route -output_drc ${base}_routed_drc.rpt {*}$route_args
puts "markers left on the routed top: [mend_route]"

# timing on the routed wires
load_extraction ${base}_routed.spef
report_top eco_routed

# repair on extracted wires
# Global routes read setup a few picoseconds better than extraction at the top, so repair there
# can stop just short of zero. The last misses are mended on the extracted wires, and only the
# nets whose pins the repair changes are routed again.
global_route -start_incremental

# slices' clocks
source [file join [file dirname [info script]] slice_clocks.tcl]
balance_slice_clocks 20 21

# repair
# Both modes hold scan_en and test_mode by case analysis, under which the timer here computes no
# slew on their trees, while sign-off's timer still holds them to the limit. Their case analysis
# is lifted in the functional mode while slew and load are repaired, and set again for timing.
# Slew is repaired again after hold repair, whose buffers load nets.
proc repair_limits {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
repair_limits
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
repair_limits
detailed_placement
global_route -end_incremental
detailed_route -output_drc ${base}_drc.rpt {*}$route_args
puts "markers left after mending: [mend_route]"
check_route ${base}_drc.rpt
puts "antenna violations: [check_antennas -report_file ${base}_antenna.txt]"

# fill again
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
puts "wiring faults: [wiring_faults]"

source [file join [file dirname [info script]] chains.tcl]
puts "scan stages in order: [check_chains [file join $::env(STAGE_DIR) chains.tsv]]"

# the DEF is written before extraction, which drops the router's patches
write_stage
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} [file rootname $::env(OUTPUT_DB)].v

extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT_DB)].spef
report_top eco
