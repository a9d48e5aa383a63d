proc read_modes {} {
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
}

proc capture {args} {
    with_output_to_variable text $args
    return $text
}

# Clock pins of the instances of one master, taken off their nets so that the tree builder sees
# only registers. Returns {iterm net} pairs for attach_clock_pins.
proc detach_clock_pins {master pin} {
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set iterm [$inst findITerm $pin]
        lappend pairs [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
    return $pairs
}

# Nets of the built tree that are reached from the root through buffers alone.
proc free_tree_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Early and late arrival of the clock's rising edge at a pin, in one scene.
proc clock_arrivals {pin clock scene} {
    set text [capture report_arrival -scene $scene -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double -strict $early]} {
        return [list $early $late]
    }
    return ""
}

proc clock_arrival {pin clock scene} {
    lindex [clock_arrivals $pin $clock $scene] 1
}

# {pin latency} of the rising-edge registers of a clock in one scene, midway between early and
# late, as the port budgets take them; the pins of the masters in skip are left out.
proc register_latencies {clock scene skip} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $skip} {
            continue
        }
        set times [clock_arrivals [get_full_name $pin] $clock $scene]
        if {[llength $times] == 2} {
            dict set found [get_full_name $pin] [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
        }
    }
    return $found
}

proc block_masters {} {
    set blocks {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend blocks [$master getName]
            }
        }
    }
    return $blocks
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Extracted parasitics for every scene. The database and the DEF are written before this,
# because extraction drops the router's patches.
proc load_extraction {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Hangs each detached pin on a free net of the tree, within reach (um), where the clock through
# a buffer and its wire comes closest to share times the registers' mean latency at SS. The
# macros' inputs ask for 50 ps of hold, which a clock that comes early gives them without a
# chain of hold buffers a pin.
proc attach_clock_pins {pairs clock share buffer reach} {
    set target [expr {$share * [mean [dict values [register_latencies $clock slow [block_masters]]]]}]
    foreach pair $pairs {
        lassign $pair iterm root
        lassign [$iterm getAvgXY] found x y
        set best ""
        foreach net [free_tree_nets $root] {
            foreach candidate [$net getITerms] {
                if {![$candidate isOutputSignal]} {
                    continue
                }
                set arrival [clock_arrival [[$candidate getInst] getName]/[[$candidate getMTerm] getName] $clock slow]
                lassign [$candidate getAvgXY] found dx dy
                set distance [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
                if {$arrival eq "" || $distance > $reach} {
                    continue
                }
                # rough delay of the buffer and of its wire at the slow corner
                set estimate [expr {$arrival + 25 + 0.6 * $distance}]
                set cost [expr {abs($estimate - $target) + 0.5 * $distance}]
                if {$best eq "" || $cost < [lindex $best 1]} {
                    set best [list $net $cost $arrival $distance $candidate]
                }
            }
        }
        if {$best eq ""} {
            error "attach_clock_pins: no net of the $clock tree is early enough for [[$iterm getInst] getName]"
        }
        lassign $best net cost arrival distance driver
        $iterm connect $net

        # A buffer beside the driver takes the wire to the macro, so that the branch keeps its
        # load and the registers on it their latency.
        lassign [$driver getAvgXY] found dx dy
        set name [string map {\\ "" [ _ ] _ . _} [[$iterm getInst] getName]]
        insert_buffer -buffer_cell $buffer -load_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
            -location [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]] \
            -buffer_name clkbuf_${name} -net_name clknet_${name}
        puts [format "%s/%s from %s: %.1f ps at the driver (target %.1f), %.1f um away" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [$net getName] $arrival $target $distance]
    }
}

# Slack of both modes at both corners, the spread of the registers' clock latency and the paths
# behind them, as files beside the stage's database.
proc report_corners {name} {
    set base [file join $::env(STAGE_DIR) $name]
    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${base}_setup.txt
    report_checks -path_delay max -corner slow -group_path_count 500 -format end -digits 1 > ${base}_setup_ends.txt
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > ${base}_hold.txt
    report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 > ${base}_hold_slow.txt
    report_checks -path_delay max -corner shift_slow -group_path_count 10 -format full_clock_expanded -digits 1 > ${base}_shift_setup.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${base}_electrical.txt

    set summary [open ${base}_summary.txt w]
    puts $summary "stage $name"
    set scenes {slow fast shift_slow shift_fast}
    foreach scene $scenes {
        puts $summary [format "%-10s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $scene \
            [sta::worst_slack -max -corner $scene] [sta::total_negative_slack -max -corner $scene] \
            [sta::worst_slack -min -corner $scene] [sta::total_negative_slack -min -corner $scene]]
    }

    set blocks [block_masters]
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
        foreach scene $scenes {
            set times [dict values [register_latencies $clock $scene $blocks]]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts $summary [format "%-8s %-10s %5d registers, latency %.1f to %.1f ps, mean %.1f, spread %.1f" $clock $scene \
                [llength $times] $low $high [mean $times] [expr {$high - $low}]]
        }
    }
    foreach block $blocks {
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $block"] -filter "is_register_clock"] {
            set times {}
            foreach scene {slow fast} {
                lassign [clock_arrivals [get_full_name $pin] clk $scene] early late
                lappend times [format "%.1f ps at %s" [expr {($early + $late) / 2}] $scene]
            }
            puts $summary "[get_full_name $pin] latency [join $times {, }]"
        }
    }
    close $summary
    report_stage_area $name
}

proc report_stage_area {name} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set used 0.0
    set kinds [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name -> kind]} {
            dict incr kinds $kind
            if {$kind ne "TAPCELL"} {
                continue
            }
        } else {
            dict incr kinds cells
        }
        set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set summary [open [file join $::env(STAGE_DIR) ${name}_summary.txt] a]
    puts $summary [format "utilization %.1f%% of %.0f um2 (cells, taps and macros)" [expr {100.0 * $used / $core_area}] $core_area]
    dict for {kind count} $kinds {
        puts $summary [format "%-8s %6d" [string tolower $kind] $count]
    }
    close $summary
}
