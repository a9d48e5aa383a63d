set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set base [file join $::env(STAGE_DIR) route]
source [file join [file dirname [info script]] route_settings.tcl]
strip_route_settings $block

# global route, which writes its report only where it finds crowding
file delete ${base}_congestion.rpt
global_route -congestion_report_file ${base}_congestion.rpt -verbose
estimate_parasitics -global_routing
report_top route_global

# repair on global routes
global_route -start_incremental
repair_design_with_case_ports
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_top route_repaired
puts "antenna violations on global routes: [check_antennas -report_file ${base}_antenna_global.txt]"
write_db ${base}_global.odb

# detailed route
# M1 is left to the cells' own pins, because router wire on M1 beside a cell's V0 breaks the
# deck's rule that V0 and M1 have the same width. The router can leave a net closed in a ring
# of wire, which the wiring check counts as a fault, and the mending step opens it.
set route_args {-bottom_routing_layer M2 -top_routing_layer M7}
detailed_route -output_drc ${base}_drc.rpt {*}$route_args
puts "markers left after mending: [mend_route]"
check_route ${base}_drc.rpt
puts "antenna violations: [check_antennas -report_file ${base}_antenna.txt]"
write_db ${base}_detailed.odb

# every row filled, taps kept, with fillers of each threshold's implant
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
puts "wiring faults: [wiring_faults]"

# every chain still runs as stitched, through the repairs' buffers
source [file join [file dirname [info script]] chains.tcl]
puts "scan stages in order: [check_chains [file join $::env(STAGE_DIR) chains.tsv]]"

# the DEF is written before extraction, which drops the router's patches
write_stage
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} [file rootname $::env(OUTPUT_DB)].v

extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT_DB)].spef
report_top route
