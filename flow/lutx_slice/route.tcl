set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set base [file join $::env(STAGE_DIR) route]

# global route
global_route -congestion_report_file ${base}_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners route_global

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners route_repaired
puts "antenna violations on global routes: [check_antennas -report_file ${base}_antenna_global.txt]"
write_db ${base}_global.odb

# detailed route
# M1 is left to the cells' own pins, because router wire on M1 beside a cell's V0 breaks the
# deck's rule that V0 and M1 have the same width.
set route_args {-bottom_routing_layer M2 -top_routing_layer M6}
detailed_route -output_drc ${base}_drc.rpt {*}$route_args

# Global routes read setup about 25 ps worse than extraction, so repair there stops short of
# its margin. The margin is won on extracted wires, and the nets it changes are routed again.
load_extraction ${base}_detailed.spef
global_route -start_incremental
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc ${base}_drc.rpt {*}$route_args
puts "antenna violations: [check_antennas -report_file ${base}_antenna.txt]"
write_db ${base}_detailed.odb

# every row filled, taps kept, with fillers of each threshold's implant
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
write_stage

load_extraction ${base}.spef
report_corners route
