proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "clock report: FAIL\n$message"
    if {[info exists ::env(REPORT)]} {
        set file [open $::env(REPORT) w]
        puts $file "clock report: FAIL\n$message"
        close $file
    }
    exit 1
}

foreach name {LIBS SDC_FILE REPORT} {
    if {[env_or $name ""] eq ""} {
        fail "$name is not set"
    }
}
set clocks [env_or CLOCKS {clk ring_clk}]
set corner [env_or CORNER slow]
set offset_pct [env_or MAX_OFFSET_PCT 5]
set offset_ps [env_or MAX_OFFSET_PS 30]
set register_cells [env_or REGISTER_CELLS *_ASAP7_75t_*]

# design and parasitics
foreach lib $::env(LIBS) {
    read_liberty $lib
}
if {[env_or INPUT_DB ""] ne ""} {
    read_db $::env(INPUT_DB)
    set level [current_design]
} elseif {[env_or NETLISTS ""] ne ""} {
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    set level [env_or DESIGN ""]

    # The layout tool links through LEF and keeps the blocks as modules only when asked, which
    # their SPEF needs. A plain timer does both on its own.
    if {[info commands read_lef] ne ""} {
        foreach lef [env_or LEF_FILES ""] {
            read_lef $lef
        }
        link_design -hier $level
    } else {
        link_design $level
    }
} else {
    fail "give INPUT_DB, or NETLISTS and DESIGN"
}
set_cmd_units -time ps
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set spef [env_or SPEF ""]
if {$spef ne ""} {
    # an entry INSTANCE=FILE belongs to a block, a bare FILE to the level itself
    foreach entry $spef {
        if {[regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
            read_spef -path $instance $file
        } else {
            read_spef $entry
        }
    }
    set parasitics "SPEF [join $spef {, }]"
} elseif {[env_or INPUT_DB ""] ne ""} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
} else {
    fail "a netlist needs its SPEF"
}
set_propagated_clock [all_clocks]

# {name group kind time pin} of each clock pin, the time midway between the early and late arrival
proc clock_pins {clock} {
    global level register_cells
    set found {}
    set header "([get_name $clock] ^) r "
    foreach pin [all_registers -clock_pins -clock $clock] {
        set name [get_full_name $pin]
        set parts [split $name /]
        set group [expr {[llength $parts] > 2 ? [lindex $parts 0] : $level}]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set kind [expr {[string match $register_cells $cell] ? "registers" : "macros"}]
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set at [string first $header $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $header]}] end] %f:%f early late] != 2} {
            lappend found [list $name $group $kind "" $pin]
        } else {
            lappend found [list $name $group $kind [expr {($early + $late) / 2.0}] $pin]
        }
    }
    return $found
}

proc summary {times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    list [llength $times] $low [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] $high [expr {$high - $low}]
}

# Returns the table and the pins outside the band about the mean of the registers of each clock.
proc clock_table {} {
    global clocks offset_pct offset_ps
    set lines {}
    set outside {}
    lappend lines [format "%-9s %-14s %-9s %6s %8s %8s %8s %8s %10s %7s  %s" clock group kind pins min mean max skew "from mean" limit result]
    foreach name $clocks {
        set clock [get_clocks -quiet $name]
        if {[llength $clock] == 0} {
            fail "no clock $name in the constraints"
        }
        set pins [clock_pins $clock]

        # a clock pin that the clock does not reach, through a constant or an open net, fails
        set blocked [lsearch -all -inline -index 3 -exact $pins ""]
        if {[llength $blocked]} {
            fail "[llength $blocked] clock pins of $name have no arrival of its rising edge, such as [lindex $blocked 0 0]"
        }
        set registers [lsearch -all -inline -index 2 -exact $pins registers]
        if {[llength $registers] == 0} {
            fail "no register is clocked by $name"
        }
        set period [get_property $clock period]
        set limit [expr {max($offset_pct * $period / 100.0, $offset_ps)}]
        set mean [lindex [summary [lmap pin $registers { lindex $pin 3 }]] 2]

        set rows {}
        foreach pin $pins {
            dict lappend rows [list [lindex $pin 1] [lindex $pin 2]] [lindex $pin 3]
        }
        dict set rows [list all registers] [lmap pin $registers { lindex $pin 3 }]
        dict for {key times} $rows {
            lassign $key group kind
            lassign [summary $times] count low average high spread
            set worst [expr {max(abs($low - $mean), abs($high - $mean))}]
            if {$kind eq "macros"} {
                set judged "reported"
                set shown_limit "-"
            } else {
                set judged [expr {$worst <= $limit ? "pass" : "FAIL"}]
                set shown_limit [format %.1f $limit]
            }
            lappend lines [format "%-9s %-14s %-9s %6d %8.1f %8.1f %8.1f %8.1f %10.1f %7s  %s" \
                $name $group $kind $count $low $average $high $spread $worst $shown_limit $judged]
        }
        foreach pin $registers {
            set offset [expr {[lindex $pin 3] - $mean}]
            if {abs($offset) > $limit} {
                lappend outside [list $name [lindex $pin 0] [lindex $pin 3] $offset]
            }
        }
    }
    return [list $lines $outside]
}

proc write_table {lines outside heading} {
    global level corner parasitics
    set text "clock insertion delay of $level at corner $corner, parasitics $parasitics, times in ps\n\n"
    append text [join $lines \n]\n
    if {[llength $outside]} {
        append text "\n[llength $outside] register clock pins lie outside the band about the mean, the furthest first:\n"
        foreach pin [lrange [lsort -real -decreasing -index 3 [lmap pin $outside { lset pin 3 [expr {abs([lindex $pin 3])}] }]] 0 9] {
            append text [format "  %-9s %8.1f  %s\n" [lindex $pin 0] [lindex $pin 2] [lindex $pin 1]]
        }
    }
    append text "\n$heading: [expr {[llength $outside] ? "FAIL" : "PASS"}]\n"
    return $text
}

lassign [clock_table] lines outside
set text [write_table $lines $outside "clock report"]
set passed [expr {[llength $outside] == 0}]

# planted fault: the latest register of the first clock gets four times its limit of extra wire delay
if {[env_or SELF_TEST 0]} {
    set clock [get_clocks [lindex $clocks 0]]
    set registers [lsearch -all -inline -index 2 -exact [clock_pins $clock] registers]
    set victim [lindex [lsort -real -decreasing -index 3 $registers] 0 4]
    set limit [expr {max($offset_pct * [get_property $clock period] / 100.0, $offset_ps)}]
    set driver [get_pins -of_objects [get_nets -of_objects $victim] -filter "direction == output"]
    set_assigned_delay -net -from $driver -to $victim [expr {4 * $limit}]
    lassign [clock_table] planted_lines planted_outside
    set caught [expr {[lsearch -index 1 -exact $planted_outside [get_full_name $victim]] >= 0}]
    set text "clean input: [expr {$passed ? "PASS" : "FAIL"}] (expected PASS)\n"
    append text "fault, [format %.0f [expr {4 * $limit}]] ps of wire delay to [get_full_name $victim]: [expr {$caught ? "caught" : "MISSED"}]\n\n"
    append text [write_table $planted_lines $planted_outside "planted run"]
    set passed [expr {$passed && $caught}]
    append text "\nclock report self-test: [expr {$passed ? "PASS" : "FAIL"}]\n"
}

puts -nonewline $text
set file [open $::env(REPORT) w]
puts -nonewline $file $text
close $file
if {!$passed} {
    exit 1
}
