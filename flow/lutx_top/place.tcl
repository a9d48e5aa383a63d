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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc guide {block name x1 y1 x2 y2} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    return [odb::dbGroup_create $region $name]
}

# port buffers go in first, so that global placement takes them to their pins
buffer_ports

# The test inputs are held by case analysis in each mode, which buffer_ports leaves alone, but
# they switch between modes and scan_en reaches every flop.
foreach port {scan_en test_mode} {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_input -net_name ${port}_buffered
}

# T3 of each slice keeps to the band between the slice's result pins and its quarter of the
# result port, so that no result crosses into the next slice's columns
set band_top [expr {$slice_top + [ord::microns_to_dbu 14.0]}]
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lutx_slice"} {
        regexp {(\d+)$} [$inst getName] -> s
        dict set slice_boxes $s [$inst getBBox]
    }
}
set results {}
dict for {s box} $slice_boxes {
    set low [$box xMax]
    set high [$box xMin]
    foreach iterm [[$block findInst u_slice_$s] getITerms] {
        if {[regexp {^rs_data} [[$iterm getMTerm] getName]]} {
            set low [expr {min($low, [[$iterm getBBox] xMin])}]
            set high [expr {max($high, [[$iterm getBBox] xMax])}]
        }
    }
    for {set v 0} {$v < 4} {incr v} {
        foreach bit [list [expr {1024 * $v + 256 * $s}] [expr {1024 * $v + 256 * $s + 255}]] {
            set x [[[$block findBTerm "rf_res_data\[$bit\]"] getBBox] xMin]
            set low [expr {min($low, $x)}]
            set high [expr {max($high, $x)}]
        }
    }
    set margin [ord::microns_to_dbu 1.0]
    dict set results $s [guide $block results_$s [expr {$low - $margin}] $slice_top [expr {$high + $margin}] $band_top]
    puts [format "result band of u_slice_%d from %.1f to %.1f um" $s [ord::dbu_to_microns [expr {$low - $margin}]] \
        [ord::dbu_to_microns [expr {$high + $margin}]]]
}
set count 0
foreach inst [$block getInsts] {
    if {[regexp {^u_result\.u_t3\.g_group\\?\[(\d+)} [$inst getName] -> index]} {
        [dict get $results [expr {$index % 4}]] addInst $inst
        incr count
    }
}

# so do the inverter and the port buffer behind each T3 register
foreach bterm [$block getBTerms] {
    if {![regexp {^rf_res_data\[(\d+)\]} [$bterm getName] -> bit]} continue
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
        [dict get $results [expr {$bit % 1024 / 256}]] addInst [$driver getInst]
        incr count
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
puts "result bands: $count instances"

# The results leave T3 through its inverter and the port buffer, with hundreds of picoseconds to
# spare. Left open, the wide buffering pass of setup repair rebuffered these nets and put the new
# buffers in the bank channels, where they crowded the buses out of the centre. The register's
# own output stays free for the scan chain and for hold repair.
set held 0
foreach bterm [$block getBTerms] {
    if {![regexp {^rf_res_data\[} [$bterm getName]]} continue
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
        set_dont_touch [get_nets [$net getName]]
        incr held
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
puts "result nets held: $held"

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
# The inverters that restore the polarity of the T2 registers stay beside them. Placed on their
# own, they went to the middle of their slice pins, and a bus then left the region twice.
foreach inst [dict values $members] {
    if {![regexp {^u_unpack\.} [$inst getName]] || [$inst findITerm QN] eq "NULL"} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
            dict set members [$load getName] $load
        }
    }
}
# table-write bus
# Each bit is split at its driver into a west net for slices 0 and 1 and an east net for
# slices 2 and 3, both driven from the centre, so that the bus leaves it once each way.
set slice_0 [$block findInst u_slice_0]
for {set k 0} {$k < 512} {incr k} {
    set net [[$slice_0 findITerm "tw_data\[$k\]"] getNet]
    set driver [net_driver $net]
    set master [[$driver getInst] getMaster]
    if {[regexp {^(INV|BUF)} [$master getName]]} {
        set source [[[$driver getInst] findITerm A] getNet]
    } else {
        set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
        set source $net
    }
    set east [odb::dbInst_create $block $master tw_east_$k]
    [$east findITerm A] connect $source
    set east_net [odb::dbNet_create $block tw_east_net_$k]
    [$east findITerm Y] connect $east_net
    foreach s {2 3} {
        set iterm [[$block findInst u_slice_$s] findITerm "tw_data\[$k\]"]
        $iterm disconnect
        $iterm connect $east_net
    }
    dict set members [$east getName] $east
}
global_connect

dict for {name inst} $members {
    $group addInst $inst
}
puts "centre region: [dict size $members] instances"

global_placement -timing_driven -routability_driven -density 0.6 -keep_resize_below_overflow 0

# The guides have done their work once the cells are spread. Buffers that repair puts on a net
# of a guided cell join its group, and legalizing pulled such buffers on the long buses back
# into the centre, so the groups go before repair.
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

estimate_parasitics -placement
repair_design -case_ports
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

# A trial global route on the top's layers shows where the strip is short of tracks. It runs
# after the database is written, so that the next stage starts without its routes. The router
# writes its report only where it finds crowding.
set_routing_layers -signal M2-M7 -clock M4-M7
file delete $stage_dir/place_congestion.rpt
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $stage_dir/place_congestion.rpt
set short 0
if {[file exists $stage_dir/place_congestion.rpt]} {
    set report [open $stage_dir/place_congestion.rpt]
    set short [regexp -all {violation type} [read $report]]
    close $report
}
puts $summary "trial global route: $short crowded gcells"
close $summary
