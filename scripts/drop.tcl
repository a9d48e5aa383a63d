proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "drop check: FAIL\n$message"
    if {[info exists ::env(REPORT)]} {
        set file [open $::env(REPORT) w]
        puts $file "drop check: FAIL\n$message"
        close $file
    }
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

foreach name {INPUT_DB POWER LIMITS PLATFORM_DIR OUT REPORT} {
    if {[env_or $name ""] eq ""} {
        fail "$name is not set"
    }
}
set supply [env_or SUPPLY_V 0.7]
set nets [env_or NETS {VDD VSS}]
set out $::env(OUT)
file mkdir $out

# Reads the keys that the check needs from a limits or bumps file: ir_drop_pct of [limits], and
# macro_mw.MASTER and sources.NET of [power]. Other tables and keys belong to other checks.
proc read_toml {path} {
    set found {}
    set table ""
    set number {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
    set point "\\\[\\s*\"(\[A-Za-z0-9_\]+)\"\\s*,\\s*($number)\\s*,\\s*($number)\\s*\\\]"
    set index 0
    foreach line [split [read_text $path] \n] {
        incr index
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^\[\[?\s*([A-Za-z0-9_.]+)\s*\]\]?$} $line -> table]} {
            continue
        }
        set line [string trim [regsub {\s#[^"\]]*$} $line ""]]
        if {$table eq "limits" && [string match ir_drop_pct* $line]} {
            if {![regexp "^ir_drop_pct\\s*=\\s*($number)\$" $line -> value]} {
                fail "$path:$index: cannot read ir_drop_pct from '$line'"
            }
            dict set found ir_drop_pct $value
        } elseif {$table eq "power" && [string match macro_mw.* $line]} {
            if {![regexp "^macro_mw\\.(\[A-Za-z0-9_\]+)\\s*=\\s*($number)\$" $line -> master value]} {
                fail "$path:$index: cannot read a macro figure from '$line'"
            }
            dict set found macro_mw $master $value
        } elseif {$table eq "power" && [string match sources.* $line]} {
            if {![regexp {^sources\.([A-Za-z0-9_]+)\s*=\s*\[(.*)\]$} $line -> net body]} {
                fail "$path:$index: cannot read the sources from '$line'"
            }
            set points [lmap {all layer x y} [regexp -all -inline $point $body] { list $layer $x $y }]
            set rest [string trim [regsub -all $point $body ""] " ,"]
            if {$rest ne "" || [llength $points] == 0} {
                fail "$path:$index: sources.$net holds something other than \[\"LAYER\", X, Y\] points"
            }
            dict set found sources $net $points
        }
    }
    return $found
}

# cell and total_w of each instance of a sign-off run's power/instances.tsv
proc read_power {path} {
    set lines [split [string trimright [read_text $path] \n] \n]
    set columns [split [lindex $lines 0] \t]
    set column [lsearch -exact $columns total_w]
    if {[lrange $columns 0 1] ne {instance cell} || $column < 0} {
        fail "$path: the first line is not the header of an instance power table"
    }
    set watts {}
    set index 1
    foreach line [lrange $lines 1 end] {
        incr index
        set fields [split $line \t]
        set value [lindex $fields $column]
        if {[llength $fields] != [llength $columns] || ![string is double -strict $value]} {
            fail "$path:$index: cannot read '$line'"
        }
        if {[dict exists $watts [lindex $fields 0]]} {
            fail "$path:$index: [lindex $fields 0] has a second row"
        }
        dict set watts [lindex $fields 0] [list [lindex $fields 1] $value]
    }
    if {[dict size $watts] == 0} {
        fail "$path holds no instance"
    }
    return $watts
}

# limits and macro figures
set limits [read_toml $::env(LIMITS)]
if {![dict exists $limits ir_drop_pct]} {
    fail "$::env(LIMITS) gives no ir_drop_pct in \[limits\]"
}
set limit_pct [dict get $limits ir_drop_pct]
set macro_mw [expr {[dict exists $limits macro_mw] ? [dict get $limits macro_mw] : {}}]

# figures given in MACRO_MW replace those of the limits files, the blocks' too
set overrides {}
foreach entry [env_or MACRO_MW ""] {
    if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $entry -> master value] || ![string is double -strict $value]} {
        fail "MACRO_MW entry '$entry' is not MASTER=MW"
    }
    dict set overrides $master $value
}

# A hardened block draws the sum of its own run, with its own macro figures added.
set block_mw {}
set block_notes {}
set used {}
foreach entry [env_or BLOCK_POWER ""] {
    if {![regexp {^([A-Za-z0-9_]+)=([^=]+)=([^=]+)$} $entry -> master power_file limits_file]} {
        fail "BLOCK_POWER entry '$entry' is not MASTER=POWER_FILE=LIMITS_FILE"
    }
    set block_limits [read_toml $limits_file]
    set block_macros [expr {[dict exists $block_limits macro_mw] ? [dict get $block_limits macro_mw] : {}}]
    dict for {macro value} $overrides {
        if {[dict exists $block_macros $macro]} {
            dict set block_macros $macro $value
            dict set used $macro 1
        }
    }
    set sum 0.0
    set added {}
    dict for {instance row} [read_power $power_file] {
        lassign $row cell watts
        set sum [expr {$sum + $watts}]
        if {[dict exists $block_macros $cell]} {
            dict incr added $cell
        }
    }
    set figures 0.0
    set parts {}
    dict for {cell count} $added {
        set figures [expr {$figures + $count * [dict get $block_macros $cell] / 1000.0}]
        lappend parts [format "%d x %+.3f mW for %s" $count [dict get $block_macros $cell] $cell]
    }
    dict set block_mw $master [expr {1000.0 * ($sum + $figures)}]
    lappend block_notes [format "%s: %.3f mW, the sum of %s with %s" $master [expr {1000.0 * ($sum + $figures)}] \
        $power_file [expr {[llength $parts] ? [join $parts {, }] : "no macro figure"}]]
}
dict for {master value} $overrides {
    if {![dict exists $used $master]} {
        dict set macro_mw $master $value
    }
}

# design
if {![file readable $::env(INPUT_DB)]} {
    fail "cannot read $::env(INPUT_DB)"
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# layer resistances
# setRC.tcl is in the kit Liberty's units, kilo-ohms a micron of minimum width and kilo-ohms a cut.
set rc_file $::env(PLATFORM_DIR)/setRC.tcl
set ohms {}
set index 0
foreach line [split [read_text $rc_file] \n] {
    incr index
    if {![string match set_layer_rc* [string trim $line]]} {
        continue
    }
    if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(\s+-capacitance\s+\S+)?\s*$} $line -> kind name value]
        && [string is double -strict $value]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            fail "$rc_file names $name, which is no layer of $::env(INPUT_DB)"
        }
        set width [expr {$kind eq "layer" ? [$layer getWidth] / double($dbu) : 1.0}]
        dict set ohms $name [expr {1000.0 * $value * $width}]
    } else {
        fail "$rc_file:$index: cannot read '$line'"
    }
}

# The kit gives M8 and M9 no resistance. They are taken as thick as M7, with its sheet resistance,
# which understates their drop if the foundry's layers are thinner.
foreach name {M8 M9} {
    if {![dict exists $ohms $name] && [$tech findLayer $name] ne "NULL"} {
        dict set ohms $name [dict get $ohms M7]
    }
}
dict for {name value} $ohms {
    [$tech findLayer $name] setResistance $value
}

# supply nets, each with its top layer and the layers that carry it
proc net_layers {net} {
    set layers {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                foreach part [$box getViaBoxes] {
                    dict set layers [[$part getTechLayer] getName] 1
                }
            } else {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    return [dict keys $layers]
}

foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        fail "$design has no supply net $name"
    }
    set layers [net_layers $net]
    if {[llength $layers] == 0} {
        fail "$name of $design has no wires"
    }
    set top_level 0
    foreach layer $layers {
        set found [$tech findLayer $layer]
        if {[$found getResistance] <= 0} {
            fail "$layer carries $name but has no resistance"
        }
        if {[$found getRoutingLevel] > $top_level} {
            set top_level [$found getRoutingLevel]
            dict set net_top $name $layer
        }
    }
    dict set net_layers $name $layers
}

# The solver takes a ground net's percentage from the supply of the power net, so every supply
# net gets its voltage before the first solve.
foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0.0 }
    }
}

# power of each instance
set watts [read_power $::env(POWER)]
set total 0.0
set missing {}
set negative {}
set macros {}
set seen {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![dict exists $watts $name]} {
        lappend missing $name
        continue
    }
    dict set seen $name 1
    set power [lindex [dict get $watts $name] 1]
    if {[dict exists $block_mw $master]} {
        if {$power != 0} {
            fail "$name has [format %.3f [expr {1000 * $power}]] mW of its own in $::env(POWER),\
                which its block's run would count again"
        }
        set power [expr {[dict get $block_mw $master] / 1000.0}]
    }
    if {[dict exists $macro_mw $master]} {
        set power [expr {$power + [dict get $macro_mw $master] / 1000.0}]
    }
    if {[dict exists $block_mw $master] || [dict exists $macro_mw $master]} {
        dict lappend macros $master [list [$inst getName] $power]
    }
    if {$power < 0} {
        lappend negative "$name ([format %.3f [expr {1000 * $power}]] mW)"
    }
    set total [expr {$total + $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}
if {[llength $missing]} {
    fail "[llength $missing] instances of $design have no row in $::env(POWER), such as [lrange $missing 0 2]"
}
if {[dict size $seen] != [dict size $watts]} {
    set extra {}
    foreach name [dict keys $watts] {
        if {![dict exists $seen $name]} {
            lappend extra $name
        }
    }
    fail "[llength $extra] rows of $::env(POWER) name no instance of $design, such as [lrange $extra 0 2]"
}
if {[llength $negative]} {
    fail "[llength $negative] instances draw less than nothing, such as [lrange $negative 0 2]"
}
dict for {master figure} $macro_mw {
    if {![dict exists $macros $master]} {
        fail "a macro figure is given for $master, which has no instance in $design"
    }
}

# feed points
# Bumps feed the top through small sources at the points of its bumps file. A block is fed along
# each of its pins at the pitch of its parent's straps that join them, or else over each pin whole.
set sources [env_or SOURCES ""]
set pin_pitch [env_or PIN_PITCH_UM ""]
set source_um [env_or SOURCE_UM 2.0]
if {$sources ne ""} {
    set bumps [read_toml $sources]
    set feed_note "[format %.3f $source_um] um sources at the points of $sources"
} elseif {$pin_pitch ne ""} {
    set feed_note "[format %.3f $source_um] um sources every $pin_pitch um along each pin"
} else {
    set feed_note "over every pin whole"
}

# {layer x y} points of a net, in microns
proc feed_points {name} {
    global block dbu sources bumps pin_pitch net_top
    if {$sources ne ""} {
        if {![dict exists $bumps sources $name]} {
            fail "$sources gives no sources.$name"
        }
        return [dict get $bumps sources $name]
    }
    set points {}
    set layer [dict get $net_top $name]
    set pitch [expr {round($pin_pitch * $dbu)}]
    foreach port [[$block findNet $name] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                if {$x1 - $x0 >= $y1 - $y0} {
                    for {set x [expr {$x0 + $pitch / 2}]} {$x <= $x1} {incr x $pitch} {
                        lappend points [list $layer [expr {$x / double($dbu)}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
                    }
                } else {
                    for {set y [expr {$y0 + $pitch / 2}]} {$y <= $y1} {incr y $pitch} {
                        lappend points [list $layer [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {$y / double($dbu)}]]
                    }
                }
            }
        }
    }
    if {[llength $points] == 0} {
        fail "$name of $design has no pin on [dict get $net_top $name] to feed it"
    }
    return $points
}

# Writes the source file of a net and returns the solver's options, or raises an error. A point
# must lie on a wire of the net on its top layer, since the solver would otherwise join it to the
# nearest node.
proc write_feed {name points stem} {
    global block dbu out supply source_um net_top
    set net [$block findNet $name]
    set top [dict get $net_top $name]
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $top} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set volts [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply}]
    set lines {}
    foreach point $points {
        lassign $point layer x y
        if {$layer ne $top} {
            error "a feed point of $name lies on $layer, but the net's top layer is $top"
        }
        set dx [expr {round($x * $dbu)}]
        set dy [expr {round($y * $dbu)}]
        set on 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$dx >= $x0 && $dx <= $x1 && $dy >= $y0 && $dy <= $y1} {
                set on 1
                break
            }
        }
        if {!$on} {
            error "the feed point ([format %.3f $x], [format %.3f $y]) of $name lies on no $layer wire of the net"
        }
        lappend lines [format "%.3f, %.3f, %.3f, %.4f" $x $y $source_um $volts]
    }
    set file [open $stem.vsrc w]
    puts $file [join $lines \n]
    close $file
    return [list -vsrc $stem.vsrc]
}

set feed {}
set feed_count {}
foreach name $nets {
    if {$sources eq "" && $pin_pitch eq ""} {
        if {[llength [[$block findNet $name] getBTerms]] == 0} {
            fail "$name of $design has no pins to feed it"
        }
        dict set feed $name {-fed_at_ports}
    } else {
        set points [feed_points $name]
        if {[catch {write_feed $name $points $out/$name} options]} {
            fail $options
        }
        dict set feed $name $options
        dict set feed_count $name [llength $points]
    }
}

# One solve of a net. Returns the worst drop in volts, its {instance layer x y}, the drop of every
# instance and the database's name of the worst instance.
proc solve {name stem} {
    global block supply feed
    set ground [expr {[[$block findNet $name] getSigType] eq "GROUND"}]
    file delete $stem.voltage.csv $stem.current.csv
    psm::clear_solvers
    if {[catch {analyze_power_grid -net $name {*}[dict get $feed $name] -voltage_file $stem.voltage.csv \
        -enable_em -em_outfile $stem.current.csv} message]} {
        fail "the solver stopped on $name: $message"
    }
    if {![file readable $stem.voltage.csv] || ![file readable $stem.current.csv]} {
        fail "the solver wrote no $stem.voltage.csv or $stem.current.csv"
    }
    set file [open $stem.voltage.csv]
    gets $file header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        close $file
        fail "$stem.voltage.csv: unknown header '$header'"
    }
    set drops {}
    set worst -1.0
    set index 1
    while {[gets $file line] >= 0} {
        incr index
        set fields [split $line ,]
        lassign $fields instance terminal layer x y volts
        if {[llength $fields] != 6 || ![string is double -strict $volts] || ![string is double -strict $x]
            || ![string is double -strict $y]} {
            close $file
            fail "$stem.voltage.csv:$index: cannot read '$line'"
        }
        set drop [expr {$ground ? $volts : $supply - $volts}]
        dict set drops $instance $drop
        if {$drop > $worst} {
            set worst $drop
            set worst_instance $instance
            set where [list [string map {\\ {}} $instance] $layer $x $y]
        }
    }
    close $file
    if {$worst < 0} {
        fail "$stem.voltage.csv lists no instance on $name"
    }
    if {[dict size $drops] != [llength [$block getInsts]]} {
        fail "$stem.voltage.csv lists [dict size $drops] of the [llength [$block getInsts]] instances"
    }
    return [list $worst $where $drops $worst_instance]
}

# worst drop of each kind of instance: standard cells, and each macro or block master
proc kinds {drops} {
    global block
    set worst {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [expr {[$master isBlock] ? [$master getName] : "standard cells"}]
        set drop [dict get $drops [$inst getName]]
        if {![dict exists $worst $kind] || $drop > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $drop [string map {\\ {}} [$inst getName]]]
        }
    }
    return $worst
}

proc row {name worst where seconds} {
    global supply limit_pct
    set pct [expr {100.0 * $worst / $supply}]
    lassign $where instance layer x y
    format "%-4s %8.2f %7.3f %7.2f  %-6s %-50s %-3s %8.2f %8.2f %4d" $name [expr {1000 * $worst}] $pct $limit_pct \
        [expr {$pct <= $limit_pct ? "pass" : "FAIL"}] $instance $layer $x $y $seconds
}

set header [format "%-4s %8s %7s %7s  %-6s %-50s %-3s %8s %8s %4s" net drop_mV drop_% limit_% result "worst instance" lay x_um y_um s]

# nets
set rows {}
set kind_rows {}
set passed 1
foreach name $nets {
    set started [clock seconds]
    set solved [solve $name $out/$name]
    dict set result $name $solved
    lassign $solved worst where drops
    if {100.0 * $worst / $supply > $limit_pct} {
        set passed 0
    }
    lappend rows [row $name $worst $where [expr {[clock seconds] - $started}]]
    dict for {kind entry} [kinds $drops] {
        lassign $entry drop instance
        lappend kind_rows [format "%-4s %-16s %8.2f %7.3f  %s" $name $kind [expr {1000 * $drop}] \
            [expr {100.0 * $drop / $supply}] $instance]
    }
}

# report
set text "static drop of $design from $::env(INPUT_DB), supply [format %.3f $supply] V, limit [format %.2f $limit_pct]%\n\n"
append text "power: [format %.3f [expr {1000 * $total}]] mW over [dict size $seen] instances from $::env(POWER)\n"
dict for {master entries} $macros {
    set figure [expr {[dict exists $macro_mw $master] ? [format "with %+.3f mW each" [dict get $macro_mw $master]] : "block"}]
    append text [format "  %-20s %3d x %8.3f mW (%s)\n" $master [llength $entries] [expr {1000 * [lindex $entries 0 1]}] $figure]
}
foreach note $block_notes {
    append text "  $note\n"
}
append text "feed: $feed_note"
if {[dict size $feed_count]} {
    append text " ([join [lmap {name count} $feed_count { string cat "$count on $name" }] {, }])"
}
append text "\nresistance, ohms a square or a cut: [join [lmap {layer value} $ohms { format "%s %.4g" $layer $value }] {, }]\n\n"
append text "$header\n[join $rows \n]\n\n"
append text [format "%-4s %-16s %8s %7s  %s\n" net kind drop_mV drop_% "worst instance"]
append text [join $kind_rows \n]\n

# Attribution: each group of layers in turn gets a thousandth of its resistance, and the drop that
# this takes off the worst instance of the full solve is its share.
if {[env_or LAYERS 0]} {
    set groups [env_or LAYER_GROUPS {M9 {M8 V8} {M7 V7} {M6 V6} {M5 V5} {M4 V4} {M1 V1 M2 V2}}]
    append text "\nshare of the worst drop by layer, each group at a thousandth of its resistance in turn\n"
    append text [format "%-4s %-12s %9s %-50s %9s %9s %7s %4s\n" net layers worst_mV "worst instance" there_mV taken_mV share_% s]
    foreach name $nets {
        lassign [dict get $result $name] worst where drops instance
        foreach group $groups {
            set started [clock seconds]
            set saved {}
            foreach layer $group {
                set found [$tech findLayer $layer]
                if {$found eq "NULL"} {
                    fail "LAYER_GROUPS names $layer, which is no layer of $::env(INPUT_DB)"
                }
                dict set saved $found [$found getResistance]
                $found setResistance [expr {[$found getResistance] / 1000.0}]
            }
            lassign [solve $name $out/layers] group_worst group_where group_drops
            dict for {found value} $saved {
                $found setResistance $value
            }
            set there [dict get $group_drops $instance]
            set note " (no wires)"
            foreach layer $group {
                if {$layer in [dict get $net_layers $name]} {
                    set note ""
                }
            }
            append text [format "%-4s %-12s %9.2f %-50s %9.2f %9.2f %7.1f %4d%s\n" $name [join $group +] \
                [expr {1000 * $group_worst}] [lindex $group_where 0] [expr {1000 * $there}] \
                [expr {1000 * ($worst - $there)}] [expr {100.0 * ($worst - $there) / $worst}] \
                [expr {[clock seconds] - $started}] $note]
        }
    }
    file delete $out/layers.voltage.csv $out/layers.current.csv
}

# Self-test: each planted fault must make the check fail. The first has one macro draw twenty
# times its power, since ten times leaves the slice's first memory just under its limit. The
# second moves every feed point off the die.
if {[env_or SELF_TEST 0]} {
    set clean [expr {$passed ? "PASS" : "FAIL"}]
    set caught {}
    set factor [env_or PLANT_FACTOR 20]
    set master [lindex [dict keys $macros] 0]
    lassign [lindex [lsort -index 0 [dict get $macros $master]] 0] victim power
    set_pdnsim_inst_power -inst $victim -power [expr {$factor * $power}]
    foreach name $nets {
        set started [clock seconds]
        lassign [solve $name $out/planted] worst where drops
        set there [expr {100.0 * [dict get $drops $victim] / $supply}]
        set before [dict get [lindex [dict get $result $name] 2] $victim]
        set found [expr {$there > $limit_pct && $there > 100.0 * $before / $supply}]
        lappend caught $found
        append text "\nfault 1 on $name, [string map {\\ {}} $victim] at $factor times [format %.3f [expr {1000 * $power}]] mW:\
            [format %.3f $there]% there against [format %.2f $limit_pct]%, [expr {$found ? "caught" : "MISSED"}]\n"
        append text "$header\n[row $name $worst $where [expr {[clock seconds] - $started}]]\n"
    }
    set_pdnsim_inst_power -inst $victim -power $power
    file delete $out/planted.voltage.csv $out/planted.current.csv

    set width [expr {[$die dx] / double($dbu)}]
    foreach name $nets {
        if {$sources eq "" && $pin_pitch eq ""} {
            append text "\nfault 2 on $name: the net is fed over its pins whole and has no feed points, MISSED\n"
            lappend caught 0
            continue
        }
        set moved [lmap point [feed_points $name] { lset point 1 [expr {[lindex $point 1] + $width}] }]
        set found [catch {write_feed $name $moved $out/planted_$name} message]
        lappend caught $found
        append text "\nfault 2 on $name, every feed point moved [format %.3f $width] um east:\
            [expr {$found ? "caught ($message)" : "MISSED"}]\n"
    }
    file delete {*}[glob -nocomplain $out/planted_*.vsrc]
    set passed [expr {[lsearch $caught 0] < 0}]
    append text "\nclean input: $clean\ndrop self-test: [expr {$passed ? "PASS" : "FAIL"}]\n"
} else {
    append text "\ndrop check: [expr {$passed ? "PASS" : "FAIL"}]\n"
}

puts -nonewline $text
set file [open $::env(REPORT) w]
puts -nonewline $file $text
close $file
if {!$passed} {
    exit 1
}
