proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Places ports along the north edge on the tracks of one vertical layer, spread evenly from
# first to last (in microns), in the order given.
proc place_north {names layer first last} {
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set origin [lindex [$grid getGridPatternX 0] 0]
    set pitch [lindex [$grid getGridPatternX 0] 2]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set top [ord::dbu_to_microns [[$block getDieArea] yMax]]

    set first_track [expr {int(ceil(($first * $dbu - $origin) / double($pitch)))}]
    set last_track [expr {int(floor(($last * $dbu - $origin) / double($pitch)))}]
    set count [llength $names]
    set step [expr {$count > 1 ? ($last_track - $first_track) / double($count - 1) : 0}]
    if {$count > 1 && $step < 2} {
        error "place_north: [llength $names] pins do not fit on $layer between $first and $last um"
    }

    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set length 0.3
    set i 0
    foreach name $names {
        set track [expr {$first_track + int(round($i * $step))}]
        set x [ord::dbu_to_microns [expr {$origin + $track * $pitch}]]
        place_pin -pin_name $name -layer $layer -location [list $x [expr {$top - $length / 2}]] -pin_size [list $width $length]
        incr i
    }
}
