# Rising-edge latency of a clock at a pin in one scene, midway between early and late.
proc pin_latency {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double -strict $late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Slack of both modes at both corners, the latency of the top's registers, of the slices' and
# the queue macros' clock pins, and the area, as files beside the stage's database. A slice's
# own registers lie behind its pin by the insertion delay of its view.
proc report_top {name} {
    set base [file join $::env(STAGE_DIR) $name]
    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${base}_setup.txt
    report_checks -path_delay max -corner slow -group_path_count 500 -format end -digits 1 > ${base}_setup_ends.txt
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > ${base}_hold.txt
    report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 > ${base}_hold_slow.txt
    report_checks -path_delay max -corner shift_slow -group_path_count 10 -format full_clock_expanded -digits 1 > ${base}_shift_setup.txt
    report_checks -path_delay min -corner shift_fast -group_path_count 10 -format full_clock_expanded -digits 1 > ${base}_shift_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${base}_electrical.txt

    set summary [open ${base}_summary.txt w]
    puts $summary "stage $name"
    set scenes {slow fast shift_slow shift_fast}
    foreach scene $scenes {
        puts $summary [format "%-10s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $scene \
            [sta::worst_slack -max -corner $scene] [sta::total_negative_slack -max -corner $scene] \
            [sta::worst_slack -min -corner $scene] [sta::total_negative_slack -min -corner $scene]]
    }

    # registers of the top, as the port budgets take them
    set blocks {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend blocks [$master getName]
            }
        }
    }
    foreach clock {clk ring_clk} {
        dict for {scene pins} [::clock_arrival::sinks $clock] {
            if {$scene ni {slow fast}} continue
            set times {}
            dict for {pin time} $pins {
                if {[get_property [get_cells -of_objects $pin] ref_name] ni $blocks} {
                    lappend times $time
                }
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts $summary [format "%-8s %-4s %5d registers, latency %.1f to %.1f ps, mean %.1f, spread %.1f" $clock $scene \
                [llength $times] $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
        }
    }

    # clock pins of the slices and of the queue macros
    foreach {master pins} {lutx_slice {clk ring_clk} fakeregfile_64x64 {wclk rclk}} {
        foreach inst [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            $inst getName
        }]] {
            foreach pin $pins {
                set clock [expr {$pin eq "ring_clk" ? "ring_clk" : "clk"}]
                set times {}
                foreach scene {slow fast} {
                    set latency [pin_latency $inst/$pin $clock $scene]
                    lappend times [expr {$latency eq "" ? "none" : [format "%.1f" $latency]}]
                }
                puts $summary [format "%-36s latency %s ps at slow, %s ps at fast" $inst/$pin {*}$times]
            }
        }
    }

    # area
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set used 0.0
    set kinds [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName] -> kind]} {
            dict incr kinds [string tolower $kind]
            if {$kind ne "TAPCELL"} continue
        } else {
            dict incr kinds cells
        }
        set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    puts $summary [format "utilization %.1f%% of %.0f um2 (cells, taps and macros)" [expr {100.0 * $used / $core_area}] $core_area]
    dict for {kind count} $kinds {
        puts $summary [format "%-8s %6d" $kind $count]
    }
    close $summary
}
