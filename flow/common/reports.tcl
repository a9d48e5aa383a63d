proc write_stage {} {
    write_db $::env(OUTPUT_DB)
    write_def [file rootname $::env(OUTPUT_DB)].def
}

# timing, area and thresholds of a stage, as files beside its database
proc report_stage {name} {
    set base [file join $::env(STAGE_DIR) $name]

    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${base}_setup.txt
    report_checks -path_delay max -group_path_count 500 -format end -digits 1 > ${base}_setup_ends.txt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > ${base}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${base}_electrical.txt

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set used 0.0
    set cells 0
    set flavours [dict create L 0 SL 0 R 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[regexp {^TAPCELL} [$master getName]]} {
            continue
        }
        incr cells
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
            dict incr flavours $vt
        }
    }

    set summary [open ${base}_summary.txt w]
    puts $summary "stage $name"
    puts $summary [format "setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps (ideal clocks)" \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
    puts $summary [format "utilization %.1f%% of %.0f um2 (cells, taps and macros)" [expr {100.0 * $used / $core_area}] $core_area]
    puts $summary "cells $cells without taps"
    dict for {vt count} $flavours {
        puts $summary [format "  %-3s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
    }
    close $summary
}
