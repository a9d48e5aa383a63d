source [file join [file dirname [info script]] setup.tcl]

# the slice routes up to M6, under the top's M7
set_routing_layers -signal M2-M6 -clock M4-M6

global_placement -timing_driven -routability_driven -density 0.60

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage place
write_stage
