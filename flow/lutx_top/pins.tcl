source flow/common/pins.tcl

# Places ports down or up a side edge on M4 tracks, from first (in microns) by step tracks.
proc place_side {names edge first step} {
    set layer [[ord::get_db_tech] findLayer M4]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set origin [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 0]]
    set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]
    set width [ord::dbu_to_microns [$layer getWidth]]
    set length 0.3
    set x [expr {$edge eq "west" ? $length / 2 : $::die_width - $length / 2}]
    set track [expr {round(($first - $origin) / $pitch)}]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x [expr {$origin + $track * $pitch}]] \
            -pin_size [list $length $width]
        incr track $step
    }
}

# operand port and clock
# On M7 along the middle of the north edge. Each bank's 64 bits lie right above the bank and
# its pin channel, so an operand bit drops to its port register and bank, and only the bank's
# output and the bypass travel on to the crossbar. The clock and the handshake are at the
# centre, between the two halves of the row.
foreach name $banks {
    set index [lsearch -exact $banks $name]
    set box [[$block findInst $name] getBBox]
    set x1 [ord::dbu_to_microns [$box xMin]]
    set x2 [ord::dbu_to_microns [$box xMax]]
    if {$index < 8} {
        set x2 [expr {$x2 + $pin_channel}]
    } else {
        set x1 [expr {$x1 - $pin_channel}]
    }
    set bits [lrange [bus rf_opd_data 1024] [expr {64 * $index}] [expr {64 * $index + 63}]]
    place_north $bits M7 [expr {$x1 + 0.2}] [expr {$x2 - 0.2}]
}
place_north {rf_opd_valid clk rf_opd_ready} M7 [expr {$centre - 1.0}] [expr {$centre + 1.0}]

# result port
# Each slice's quarter of the four vectors lies on M5 right above the slice, in the order of
# the slice's own result pins. These pins step two M5 tracks (0.096 um) where the slice's pins step
# two M3 tracks (0.072 um), so the row is centred on the slice's pins: a result then moves at
# most about 12 um sideways on its way north, and no more than about 130 cross any one place.
set m5 [[ord::get_db_tech] findLayer M5]
set m5_grid [$block findTrackGrid $m5]
set m5_origin [ord::dbu_to_microns [lindex [$m5_grid getGridPatternX 0] 0]]
set m5_pitch [ord::dbu_to_microns [lindex [$m5_grid getGridPatternX 0] 2]]
set m5_width [ord::dbu_to_microns [$m5 getWidth]]
set lowest [expr {round((1.0 - $m5_origin) / $m5_pitch)}]
set highest [expr {round(($die_width - 1.0 - $m5_origin) / $m5_pitch)}]
foreach name $slices {
    regexp {(\d+)$} $name -> s
    set origin [expr {$end_space + $s * $slice_pitch}]
    set wanted {}
    for {set k 0} {$k < 1024} {incr k} {
        set box [[lindex [[$slice_master findMTerm "rs_data\[$k\]"] getMPins] 0] getBBox]
        set x [expr {$origin + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        lappend wanted [list $x [expr {1024 * ($k / 256) + 256 * $s + $k % 256}]]
    }
    set wanted [lsort -real -index 0 $wanted]

    # first track from the median offset, kept inside the die
    set offsets {}
    set k 0
    foreach pair $wanted {
        lappend offsets [expr {([lindex $pair 0] - $m5_origin) / $m5_pitch - 2 * $k}]
        incr k
    }
    set offsets [lsort -real $offsets]
    set first [expr {round([lindex $offsets [expr {[llength $offsets] / 2}]])}]
    set first [expr {min(max($first, $lowest), $highest - 2 * ([llength $wanted] - 1))}]
    set track $first
    foreach pair $wanted {
        place_pin -pin_name "rf_res_data\[[lindex $pair 1]\]" -layer M5 \
            -location [list [expr {$m5_origin + $track * $m5_pitch}] [expr {$die_height - 0.15}]] \
            -pin_size [list $m5_width 0.3]
        incr track 2
    }
    puts [format "results of %s on M5 from %.2f to %.2f um" $name \
        [expr {$m5_origin + $first * $m5_pitch}] [expr {$m5_origin + ($track - 2) * $m5_pitch}]]
}

# result sideband, on M7 beside the clock, where slice 2's results need the M5 tracks
set sideband [concat rf_res_ready rf_res_valid [bus rf_res_vmask 4] [bus rf_res_tag 8]]
place_north [lrange $sideband 0 6] M7 [expr {$centre - 3.0}] [expr {$centre - 1.2}]
place_north [lrange $sideband 7 end] M7 [expr {$centre + 1.2}] [expr {$centre + 3.0}]

# west edge
# Sequencer high in the strip. The ring input sits lowest, next to the ring input of the first
# slice, with the resets and scan inputs above it.
set sequencer [concat sq_op_valid sq_op_ready [bus sq_op_data 32]]
place_side $sequencer west [expr {$strip_top - 2.0}] -10
set west_low [concat [bus ring_in 8] ring_rst_n ring_clk rst_n test_mode scan_en [bus scan_in 17]]
place_side $west_low west [expr {$strip_bottom + 2.0}] 10

# east edge, next to the ring output of the last slice
place_side [concat [bus ring_out 8] [bus scan_out 17]] east [expr {$strip_bottom + 2.0}] 10
