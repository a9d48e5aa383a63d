set started [clock milliseconds]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "flat timing: FAIL\n$message"
    exit 1
}

foreach name {LIBS NETLISTS DESIGN SPEF SDC_FILE MODE CORNER OUT} {
    if {[env_or $name ""] eq ""} {
        fail "$name is not set"
    }
}
set blocks [env_or BLOCKS ""]
set sides [env_or CHECKS "setup hold"]
set reference [env_or REFERENCE level]
set out $::env(OUT)
foreach file [concat $::env(LIBS) $::env(NETLISTS) $::env(SDC_FILE)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

set summary [open $out.summary.tsv w]
proc record {args} {
    puts $::summary [join $args \t]
    flush $::summary
}
record session [expr {[llength $blocks] ? "flat" : "alone"}] $::env(MODE) $::env(CORNER) $::env(DESIGN)

proc inside_block {name} {
    foreach block $::blocks {
        if {[string first $block/ $name] == 0} {
            return $block
        }
    }
    return ""
}

# An entry INSTANCE=FILE belongs to a block, a bare FILE to the design itself.
proc read_parasitics {} {
    foreach entry $::env(SPEF) {
        if {[regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
            read_spef -path $instance $file
        } else {
            read_spef $entry
        }
    }
}

proc main {} {
    global blocks sides reference out

    # design
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    link_design -hier $::env(DESIGN)
    foreach block $blocks {
        set cell [get_cells -quiet $block]
        if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
            fail "$block is not a block instance of $::env(DESIGN)"
        }
    }
    foreach entry $::env(SPEF) {
        set file [lindex [split $entry =] end]
        if {![file readable $file]} {
            fail "cannot read $file"
        }
    }
    read_parasitics

    # constraints
    # The constraints' arrival procedure takes the port reference from the mean clock arrival of every
    # register that it sees. Flat it would see the blocks' registers too, which the level's own
    # sign-off times as boxes, so they are hidden from it while the file is read.
    set ::clock_tree_built 1
    set ::references {}
    trace add execution set_input_delay enter note_reference
    trace add execution set_output_delay enter note_reference
    if {[llength $blocks] && $reference eq "level"} {
        rename all_registers flat_all_registers
        proc ::all_registers {args} {
            lmap pin [flat_all_registers {*}$args] {
                if {[inside_block [get_full_name $pin]] ne ""} continue
                set pin
            }
        }
    }
    set_cmd_units -time ps
    foreach sdc $::env(SDC_FILE) {
        read_sdc $sdc
    }
    if {[info commands flat_all_registers] ne ""} {
        rename ::all_registers {}
        rename flat_all_registers all_registers
    }
    trace remove execution set_input_delay enter note_reference
    trace remove execution set_output_delay enter note_reference
    dict for {clock pin} $::references {
        record reference $clock $pin
    }
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1

    # A net's reduced model is kept from the arrivals that the constraints asked for, so the
    # parasitics are read again to take in the loads that they set.
    read_parasitics

    annotation
    set text [captured check_setup -verbose -unconstrained_endpoints]
    write_text $out.unconstrained.txt $text
    record unconstrained [llength [regexp -all -inline -line {^\s+\S.*$} $text]]
    write_text $out.check_setup.txt [captured check_setup -verbose]

    foreach side $sides {
        foreach {name filter} [categories] {
            category $name $side $filter
        }
    }
    overlaps
    port_slacks
}

proc note_reference {command op} {
    set at [lsearch -exact $command -reference_pin]
    set clock [lsearch -exact $command -clock]
    if {$at >= 0 && $clock >= 0} {
        dict set ::references [get_name [get_clocks [lindex $command $clock+1]]] [get_full_name [lindex $command $at+1]]
    }
}

# A report's text without the tool's own messages, which go to the log.
proc captured {args} {
    with_output_to_variable text $args
    set kept {}
    foreach line [split $text \n] {
        if {[string match {\[*\]*} $line]} {
            puts $line
        } else {
            lappend kept $line
        }
    }
    join $kept \n
}

proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

proc is_load {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        return [expr {[get_property $pin direction] eq "output"}]
    }
    expr {[sta::Pin_is_leaf $pin] && [get_property $pin direction] eq "input"}
}

proc connected_pins {pin} {
    set found {}
    set iterator [sta::Pin_connected_pin_iterator $pin]
    while {[$iterator has_next]} {
        lappend found [$iterator next]
    }
    $iterator finish
    return $found
}

# Unannotated drivers count only where their net has a load, because the router leaves outputs
# without a load unwired.
proc annotation {} {
    set text [captured report_parasitic_annotation -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "no counts in the annotation report:\n$text"
    }
    set loaded {}
    set listed 0
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        incr listed
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            fail "unannotated driver $name is not a pin"
        }
        foreach other [connected_pins $pin] {
            if {[is_load $other]} {
                lappend loaded $name
                break
            }
        }
    }
    if {$listed != $unannotated + $partial} {
        fail "the annotation report lists $listed drivers and counts [expr {$unannotated + $partial}]"
    }
    set drivers 0
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
        incr drivers [sta::Pin_is_leaf $pin]
    }
    record annotation $drivers $unannotated $partial [llength $loaded] [join [lrange $loaded 0 9] " "]
}

proc leaf_cells {pattern} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        if {[get_property $cell is_hierarchical]} {
            if {[inside_block [get_full_name $cell]] ne ""} {
                fail "[get_full_name $cell] is a module inside a block, which the path classes do not follow"
            }
            continue
        }
        lappend found $cell
    }
    return $found
}

# {name filter} of each class of paths; flat, the blocks' own paths, the level's own and those
# that cross a block's boundary
proc categories {} {
    if {[info exists ::categories]} {
        return $::categories
    }
    set ::categories {}
    if {[llength $::blocks]} {
        set boundary {}
        foreach block $::blocks {
            set cells [leaf_cells $block/*]
            if {![llength $cells]} {
                fail "$block holds no cells"
            }
            lappend ::categories $block [list -from $cells -to $cells]
            lappend boundary {*}[get_pins $block/*]
        }
        set own [leaf_cells *]
        lappend ::categories top [list -from [concat $own [all_inputs]] -to [concat $own [all_outputs]]]
        lappend ::categories crossing [list -through $boundary]
        set ::boundary $boundary
    } else {
        set cells [leaf_cells *]
        lappend ::categories inside [list -from $cells -to $cells]
        lappend ::categories inputs [list -from [all_inputs]]
        lappend ::categories outputs [list -to [all_outputs]]
    }
    lappend ::categories all {}
    return $::categories
}

proc path_ends {side filter args} {
    set delay [dict get {setup max hold min} $side]
    lmap end [sta::find_timing_paths -path_delay $delay {*}$filter {*}$args] {
        if {[$end is_unconstrained]} continue
        set end
    }
}

# worst slack and the number of endpoints that miss, in one class and on one side
proc category {name side filter} {
    set worst ""
    set start ""
    set finish ""
    foreach end [path_ends $side $filter -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set start [get_full_name [get_property $end startpoint]]
            set finish [get_full_name [get_property $end endpoint]]
        }
    }
    set missed {}
    if {$worst ne "" && $worst < 0} {
        foreach end [path_ends $side $filter -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
            if {[get_property $end slack] < 0} {
                dict set missed [get_full_name [get_property $end endpoint]] 1
            }
        }
    }
    record slack $name $side [expr {$worst eq "" ? "-" : [format %.2f $worst]}] [dict size $missed] $start $finish
}

# paths that leave a class's cells and come back to them are counted twice
proc overlaps {} {
    if {![llength $::blocks]} {
        return
    }
    foreach {name filter} [categories] {
        if {$name in {crossing all}} {
            continue
        }
        set through [expr {$name eq "top" ? $::boundary : [get_pins $name/*]}]
        set found [llength [path_ends setup [linsert $filter 2 -through $through] -group_path_count 1 -endpoint_path_count 1]]
        record overlap $name $found
    }
}

# Worst slack through each block pin, from the leaf pins beyond it: the loads inside the block
# for an input and those outside it for an output. Alone, from the port itself.
proc port_slacks {} {
    set channel [open $::out.ports.tsv w]
    if {[llength $::blocks]} {
        foreach block $::blocks {
            foreach pin [get_pins $block/*] {
                set direction [get_property $pin direction]
                set beyond {}
                foreach other [connected_pins $pin] {
                    if {![is_load $other]} {
                        continue
                    }
                    set inside [expr {[string first $block/ [get_full_name $other]] == 0}]
                    if {$inside == ($direction eq "input")} {
                        lappend beyond $other
                    }
                }
                set port [string range [get_full_name $pin] [string length $block/] end]
                puts $channel [join [list $block $port $direction {*}[pin_state $pin $beyond]] \t]
            }
        }
    } else {
        foreach port [get_ports *] {
            set direction [get_property $port direction]
            set pin [sta::get_port_pin $port]
            if {$direction eq "output"} {
                set beyond [list $pin]
            } else {
                set beyond [lmap other [connected_pins $pin] {
                    if {$other eq $pin || ![is_load $other]} continue
                    set other
                }]
            }
            puts $channel [join [list - [get_full_name $port] $direction {*}[pin_state $port $beyond]] \t]
        }
    }
    close $channel
}

# {state setup hold} with state clock, open, constant, timed or untimed
proc pin_state {object beyond} {
    if {[llength [get_property $object clocks]]} {
        return {clock - -}
    }
    if {![llength $beyond]} {
        return {open - -}
    }
    set held 1
    foreach other $beyond {
        if {[sta::pin_sim_logic_value $other] ni {0 1}} {
            set held 0
            break
        }
    }
    if {$held} {
        return {constant - -}
    }
    set found {}
    foreach side {max min} {
        set worst ""
        foreach other $beyond {
            set slack [get_property $other slack_$side]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        lappend found [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
    }
    return [list [expr {$found eq {- -} ? "untimed" : "timed"}] {*}$found]
}

if {[catch main message]} {
    fail "$message\n$::errorInfo"
}
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak
close $status
record run [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] [expr {$peak / 1024}]
record end
close $summary
