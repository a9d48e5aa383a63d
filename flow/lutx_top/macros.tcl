proc instances_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc place_fixed {block name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-40s %-3s %9.3f %9.3f" $name $orientation \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# slices
# Four in R0 from west to east, flush with the bottom of the core, so that one pin
# assignment serves all and each lies under its own quarter of the result pins.
set slices [instances_of $block lutx_slice]
if {[llength $slices] != 4} {
    error "expected four lutx_slice instances, found [llength $slices]"
}
foreach name $slices {
    regexp {(\d+)$} $name -> index
    place_fixed $block $name [expr {$end_space + $index * $slice_pitch}] $core_margin R0
}

# operand queue
# Sixteen macros in one row across the middle of the strip, bank i holding operand bits 64i
# to 64i+63 from west to east. The western eight are mirrored so that every pin edge faces
# the middle, and each pin edge has a channel of its own. The row runs along the top of the
# strip: the macros block M1 to M4, and the buses from the centre to the slices need those
# layers below the row, where they have the full height between the row and the slices.
set banks [instances_of $block fakeregfile_64x64]
if {[llength $banks] != 16} {
    error "expected sixteen fakeregfile_64x64 instances, found [llength $banks]"
}
set bank_master [[ord::get_db] findMaster fakeregfile_64x64]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
# A channel of 6.48 um gives the 204 pins of a bank 180 M3 and 135 M5 tracks to leave by. The
# gap of 64.8 um between the halves holds T1, the crossbar and T2 at about a third of its area.
set pin_channel 6.48
set centre_gap 64.8
set centre [expr {$die_width / 2}]

# rows of 0.27 um and M4 tracks of 0.048 um meet every 2.16 um
set bank_y [expr {floor(($strip_top - $bank_height - 1.0) / 2.16) * 2.16}]
set bank_step [expr {$bank_width + $pin_channel}]
set west_edge [expr {$centre - $centre_gap / 2 - 8 * $bank_step}]
set east_edge [expr {$centre + $centre_gap / 2 + $pin_channel}]

# Every macro goes on the site grid, with its pin edge just inside the channel side of a
# global routing cell (0.57 um here). A cell that lies mostly over the macro has almost no
# M2 and M4 left for the 204 pins, and global routing then crowds at the pin edge.
set site 0.054
set gcell 0.57
proc bank_x {x offset side} {
    set best {}
    set nearest [expr {int(round($x / $::site))}]
    for {set k [expr {$nearest - 12}]} {$k <= $nearest + 12} {incr k} {
        set candidate [expr {$k * $::site}]
        set inside [expr {fmod($candidate + $offset, $::gcell)}]
        if {$side eq "east"} {
            set fits [expr {$inside > 0.01 && $inside < 0.08}]
        } else {
            set fits [expr {$inside > $::gcell - 0.08 && $inside < $::gcell - 0.01}]
        }
        if {$fits && ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
            set best $candidate
        }
    }
    return $best
}

foreach name $banks {
    set index [lsearch -exact $banks $name]
    if {$index < 8} {
        set x [bank_x [expr {$west_edge + $index * $bank_step}] $bank_width east]
        place_fixed $block $name $x $bank_y MY
    } else {
        set x [bank_x [expr {$east_edge + ($index - 8) * $bank_step}] 0 west]
        place_fixed $block $name $x $bank_y R0
    }
}
