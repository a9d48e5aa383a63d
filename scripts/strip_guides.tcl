source flow/lutx_top/setup.tcl

# same layers and effort as the trial route at the end of the top's placement
source flow/lutx_top/route_settings.tcl
strip_route_settings $block
global_route -allow_congestion -congestion_iterations 30
write_guides $::env(GUIDES)
puts "guides: $::env(GUIDES)"
