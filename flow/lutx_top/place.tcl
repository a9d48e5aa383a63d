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

proc is_sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}
}

# the cells that reach the D pins of the given registers without passing another register
proc input_cone {block registers} {
    set found {}
    set nets {}
    foreach inst $registers {
        if {[$inst findITerm D] ne "NULL"} {
            lappend nets [[$inst findITerm D] getNet]
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[dict exists $found [$driver getName]] || [is_sequential $driver]} continue
            dict set found [$driver getName] $driver
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return [dict values $found]
}

proc instances_matching {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Each bank's part of T0, its tail, head and bypass choice and its part of T1 keep to the rows
# below its register file, so that only T1 leaves the bank. The crossbar halves and T2 take the
# rest of the strip over their own slices, in a lower band under the banks and at full height
# beside them.
set split_y [expr {$band_top + [ord::microns_to_dbu 8.0]}]
set channel [ord::microns_to_dbu 3.24]
set bank_spans {}
set gate_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $channel}]
    set x2 [expr {[$box xMax] + $channel}]
    lappend bank_spans [list $x1 $x2]
    set group [guide $block bank_$index $x1 $split_y $x2 $core_top]

    set registers [instances_matching $block "^u_issue\\.(u_opq\\.g_bank\\\\?\\\[$index\\\\?\\\]\\.|u_t0_operand\\.g_group\\\\?\\\[$index\\\\?\\\]\\.)"]
    set members {}
    foreach member [concat $registers [input_cone $block $registers]] {
        if {[string match *_gate.u_icg [$member getName]] && [string match *u_ram* [$member getName]]} continue
        dict set members [$member getName] $member
    }
    dict for {name member} $members {
        $group addInst $member
    }

    # The gates of the file's clocks stand in the first row below it, beside its pin edge, and
    # are four times as strong as the wrapper's, because the row is 28 um from the pins.
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + [ord::microns_to_dbu 0.5] : [$box xMin] - [ord::microns_to_dbu 2.0]}]
    set row_y ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] && [$row_box xMin] <= $pin_x && $pin_x + [ord::microns_to_dbu 3.0] <= [$row_box xMax]} {
            if {$row_y eq "" || [$row_box yMin] > $row_y} {
                set row_y [$row_box yMin]
                set row_orient [$row getOrient]
            }
        }
    }
    set site [ord::microns_to_dbu 0.054]
    set gate_x [expr {($pin_x / $site) * $site}]
    foreach port {write read} {
        set gate [instances_matching $block "^u_issue\\.u_opq\\.g_bank\\\\?\\\[$index\\\\?\\\]\\.u_bank\\.u_ram\\.u_${port}_gate\\."]
        if {[llength $gate] != 1} {
            error "expected one $port clock gate for bank $index, found [llength $gate]"
        }
        $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
        lappend gate_places [list $gate $gate_x $row_y $row_orient]
        set gate_x [expr {$gate_x + ([$inst getOrient] eq "MY" ? 1 : -1) * [ord::microns_to_dbu 1.728]}]
    }
}
puts "bank regions: [llength $bank_spans], clock gates: [llength $gate_places]"

set slice_spans {}
foreach s {0 1 2 3} {
    set box [dict get $slice_boxes $s]
    lappend slice_spans [list [$box xMin] [$box xMax]]
}
set bank_spans [lsort -integer -index 0 $bank_spans]
foreach half {0 1} {
    set low [lindex $slice_spans [expr {2 * $half}] 0]
    set high [lindex $slice_spans [expr {2 * $half + 1}] 1]
    set inner [lrange $bank_spans [expr {8 * $half}] [expr {8 * $half + 7}]]
    set inner_low [lindex $inner 0 0]
    set inner_high [lindex $inner end 1]
    set region [odb::dbRegion_create $block half_$half]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $low $band_top $high $split_y
    odb::dbBox_create $region $low $split_y $inner_low $core_top
    odb::dbBox_create $region $inner_high $split_y $high $core_top
    set group [odb::dbGroup_create $region half_$half]

    set registers [instances_matching $block "^g_half\\\\?\\\[$half\\\\?\\\]\\."]
    set members {}
    foreach member [concat $registers [input_cone $block $registers]] {
        dict set members [$member getName] $member
    }
    # the inverters that restore the T2 registers' polarity stay beside them
    foreach register $registers {
        if {[$register findITerm QN] eq "NULL"} continue
        set net [[$register findITerm QN] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
                dict set members [$load getName] $load
            }
        }
    }
    dict for {name member} $members {
        $group addInst $member
    }
    puts "crossbar half $half: [dict size $members] instances"
}

global_placement -timing_driven -routability_driven -density 0.6 -keep_resize_below_overflow 0

# the file clock gates go to their rows, and legalizing moves them to the nearest free sites
foreach place $gate_places {
    lassign $place gate x y orient
    $gate setOrient $orient
    $gate setLocation $x $y
}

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
repair_design_with_case_ports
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
source [file join [file dirname [info script]] route_settings.tcl]
strip_route_settings $block
file delete $stage_dir/place_congestion.rpt
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $stage_dir/place_congestion.rpt
set short 0
if {[file exists $stage_dir/place_congestion.rpt]} {
    set report [open $stage_dir/place_congestion.rpt]
    set short [regexp -all {violation type} [read $report]]
    close $report
}
puts $summary "trial global route: $short gcell edges over the capacity that the routing settings leave"
close $summary
