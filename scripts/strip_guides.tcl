source flow/lutx_top/setup.tcl

# same layers and effort as the trial route at the end of the top's placement
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_iterations 30
write_guides $::env(GUIDES)
puts "guides: $::env(GUIDES)"
