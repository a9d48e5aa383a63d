source [file join [file dirname [info script]] setup.tcl]

set stage_dir $::env(STAGE_DIR)

# Placement guidance, made here because the scan swap renews every flop. T3 keeps to a band
# along the tops of the slices, where each result runs straight north from its slice pin.
# T1, the crossbar and the T2 registers stay in the gap between the two halves of the queue
# row, above that band, so that the crossbar is short and the hop from T2 to the slices
# carries only wire. The crossbar cells have no names of their own and are found as the
# logic cone of the T2 inputs.
set die [$block getDieArea]
set banks [lsort -index 0 -integer [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set box [$inst getBBox]
    list [$box xMin] [$box xMax]
}]]
set gap_west [lindex $banks 7 1]
set gap_east [lindex $banks 8 0]
set slice_top [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lutx_slice"} continue
    [$inst getBBox] yMax
}]]
set core_top [[$block getCoreArea] yMax]

proc guide {block name x1 y1 x2 y2} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    return [odb::dbGroup_create $region $name]
}

set band_top [expr {$slice_top + [ord::microns_to_dbu 14.0]}]
set results [guide $block results [$die xMin] $slice_top [$die xMax] $band_top]
set count 0
foreach inst [$block getInsts] {
    if {[regexp {^u_result\.u_t3\.} [$inst getName]]} {
        $results addInst $inst
        incr count
    }
}
puts "result band: $count instances"

set group [guide $block centre $gap_west $band_top $gap_east $core_top]

proc is_sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}
}

set members {}
set cone {}
foreach inst [$block getInsts] {
    if {![regexp {^u_unpack\.|^u_issue\.(u_)?t1_} [$inst getName]]} continue
    dict set members [$inst getName] $inst
    if {[regexp {^u_unpack\.} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
        lappend cone [[$inst findITerm D] getNet]
    }
}
while {[llength $cone]} {
    set net [lindex $cone end]
    set cone [lrange $cone 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $members [$driver getName]] || [is_sequential $driver]} continue
        dict set members [$driver getName] $driver
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                lappend cone [$input getNet]
            }
        }
    }
}
dict for {name inst} $members {
    $group addInst $inst
}
puts "centre region: [dict size $members] instances"

# port buffers go in first, so that global placement takes them to their pins
buffer_ports
global_placement -timing_driven -routability_driven -density 0.6

estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

report_stage place

# cell density in a window, over the area that macros leave free
proc overlap {box x1 y1 x2 y2} {
    set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
    set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc window_density {block x1 y1 x2 y2} {
    lassign [lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }] x1 y1 x2 y2
    set free [expr {double($x2 - $x1) * ($y2 - $y1)}]
    set used 0.0
    foreach inst [$block getInsts] {
        set area [overlap [$inst getBBox] $x1 $y1 $x2 $y2]
        if {[[$inst getMaster] isBlock]} {
            set free [expr {$free - $area}]
        } else {
            set used [expr {$used + $area}]
        }
    }
    return [expr {$free > 0 ? $used / $free : 0.0}]
}

set die_width [ord::dbu_to_microns [$die xMax]]
set centre [expr {$die_width / 2}]
set strip_bottom [ord::dbu_to_microns $slice_top]
set strip_top [ord::dbu_to_microns $core_top]
set band_y [ord::dbu_to_microns $band_top]
set summary [open $stage_dir/place_summary.txt a]
foreach {label x1 y1 x2 y2} [list \
    "centre region" [ord::dbu_to_microns $gap_west] $band_y [ord::dbu_to_microns $gap_east] $strip_top \
    "result band" 0 $strip_bottom $die_width $band_y \
    "centre 140 um" [expr {$centre - 70}] $strip_bottom [expr {$centre + 70}] $strip_top \
    "whole strip" 0 $strip_bottom $die_width $strip_top] {
    puts $summary [format "density, %-14s %5.1f %%" $label [expr {100 * [window_density $block $x1 $y1 $x2 $y2]}]]
}

write_stage

# A trial global route on the top's layers shows the crowding at the strip centre. It runs
# after the database is written, so that the next stage starts without its routes.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $stage_dir/place_congestion.rpt
set report [open $stage_dir/place_congestion.rpt]
set short [regexp -all {violation type} [read $report]]
close $report
puts $summary "trial global route: $short crowded gcells"
close $summary
