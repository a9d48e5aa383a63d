source [file join [file dirname [info script]] setup.tcl]
source flow/common/scan.tcl

# chains are stitched by location after a first global placement
puts "scan flops: [swap_scan_flops scan_en]"
global_connect

report_design_area
write_stage
