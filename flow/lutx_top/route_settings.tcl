# Routing settings of the top, shared by the trial route of placement, the route of the strip's
# cuts, the route stage and the repair of the routed top.
source [file join [file dirname [info script]] hop_nets.tcl]

proc strip_route_settings {block} {
    set_routing_layers -signal M2-M7 -clock M4-M7

    # The T1 to T2 hop runs up to 340 um ahead of the crossbar's selection, so it keeps to M4 to
    # M7, whose horizontal tracks are M4 and M6, and leaves M2 to the short wires of the cells.
    set hop [hop_nets $block]
    route_nets_on_layers [get_nets [lmap net $hop { $net getName }]] M4-M7
    puts "hop nets on M4 to M7: [llength $hop]"

    # In the row of register files the cells' own shapes and the V1 access to their M1 pins take
    # about 45% of the M2 tracks that the macros and the grid leave (plan, section Floorplan),
    # which the global router does not see. Its M2 capacity there is cut by that share, so that
    # it does not give M2 more wires than the rows can take.
    set slice_top 0
    set x1 ""
    set x2 ""
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {$master eq "lutx_slice"} {
            set slice_top [expr {max($slice_top, [$box yMax])}]
        } elseif {$master eq "fakeregfile_64x64"} {
            set x1 [expr {$x1 eq "" ? [$box xMin] : min($x1, [$box xMin])}]
            set x2 [expr {$x2 eq "" ? [$box xMax] : max($x2, [$box xMax])}]
        }
    }
    if {$x1 eq "" || $slice_top == 0} {
        error "strip_route_settings: no register files or slices found"
    }
    set channel [ord::microns_to_dbu 3.24]
    set core [$block getCoreArea]
    set region [lmap value [list [expr {$x1 - $channel}] $slice_top [expr {$x2 + $channel}] [$core yMax]] {
        ord::dbu_to_microns $value
    }]
    set_global_routing_region_adjustment $region -layer M2 -adjustment 0.45
    puts "M2 capacity cut by 45% over the row of register files: $region"

    # With the hop and the row's M2 wires moved up, the router filled M4 to 71 to 77% of the
    # tracks left at the banks' edges while M6 held 52 to 62%, since it tries the lower layer
    # first. A fifth of M4's capacity is held back so that both take their share.
    set_global_routing_layer_adjustment M4 0.2
}
