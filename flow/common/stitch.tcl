proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Follows a clock pin back through buffers, inverters and clock gates to the port that feeds it.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            if {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] in {CLK A}} {
                set next $pin
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc new_cell {master_name name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Flops behind one clock gate share its branch of the tree, so a chain takes them one after the
# other, and a hop between them keeps its hold without padding. Each record is
# {inst x y rank source group}.
proc group_centres {flops} {
    set sums [dict create]
    foreach flop $flops {
        lassign $flop inst x y rank source group
        if {[dict exists $sums $group]} {
            lassign [dict get $sums $group] count sum_x sum_y
        } else {
            lassign {0 0 0} count sum_x sum_y
        }
        dict set sums $group [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
    dict map {group sum} $sums {
        lassign $sum count sum_x sum_y
        list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
}

# A west half of the groups going south and an east half coming back north, so that a chain
# starts and ends at the north edge, where its ports are.
proc order_loop {flops} {
    set centres [group_centres $flops]
    set groups_by_x [lsort -integer -index 1 [lmap {group centre} $centres { list $group {*}$centre }]]
    set west {}
    set east {}
    set seen 0
    foreach entry $groups_by_x {
        set group [lindex $entry 0]
        set members [lsearch -all -inline -index 5 -exact $flops $group]
        if {$seen < [llength $flops] / 2} {
            lappend west [list $group [lindex $entry 2] $members]
        } else {
            lappend east [list $group [lindex $entry 2] $members]
        }
        incr seen [llength $members]
    }
    set chain {}
    foreach entry [lsort -integer -decreasing -index 1 $west] {
        lappend chain {*}[lsort -integer -decreasing -index 2 [lindex $entry 2]]
    }
    foreach entry [lsort -integer -index 1 $east] {
        lappend chain {*}[lsort -integer -index 2 [lindex $entry 2]]
    }
    return $chain
}

# Cuts the flops, taken group by group from west to east, into strips of equal count, one loop a
# strip.
proc order_chains {flops count} {
    set centres [group_centres $flops]
    set keyed [lmap flop $flops { list [lindex [dict get $centres [lindex $flop 5]] 0] [lindex $flop 5] [lindex $flop 1] $flop }]
    set keyed [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]]
    set sorted [lmap entry $keyed { lindex $entry 3 }]
    set total [llength $sorted]
    set chains {}
    set first 0
    for {set i 0} {$i < $count} {incr i} {
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend chains [order_loop [lrange $sorted $first $last]]
        set first [expr {$last + 1}]
    }
    return $chains
}

# The last flop drives the port as well, so a synchronizer's first stage can't be there. It
# trades places with the nearest flop before it that may end the chain.
proc keep_off_end {chain avoid} {
    set end [expr {[llength $chain] - 1}]
    for {set i $end} {$i >= 0} {incr i -1} {
        if {![string match $avoid [[lindex $chain $i 0] getName]]} {
            break
        }
    }
    if {$i < 0} {
        error "stitch: every flop of a chain matches $avoid"
    }
    if {$i != $end} {
        set last [lindex $chain $end]
        lset chain $end [lindex $chain $i]
        lset chain $i $last
    }
    return $chain
}

# a buffer in the top row of the core, below its port
proc port_buffer {name bterm} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set top [expr {[[$block getCoreArea] yMax] - $row_height}]
    new_cell BUFx2_ASAP7_75t_L $name [[$bterm getBBox] xMin] $top
}

# Joins flops into one chain from the port in_port to the port out_port. Consecutive flops
# clocked from different ports get a lockup latch on the clock of the first. Returns the rows of
# chains.tsv.
proc stitch_chain {index members in_port out_port lockup_master} {
    set block [ord::get_db_block]
    set rows {}

    # scan input
    set in_bterm [$block findBTerm $in_port]
    set buffer [port_buffer "scan_input_$index" $in_bterm]
    [$buffer findITerm A] connect [$in_bterm getNet]
    set previous_net [odb::dbNet_create $block "scan_chain_${index}_in"]
    [$buffer findITerm Y] connect $previous_net

    set previous_source ""
    set previous_clock ""
    set inverted 0
    set position 0
    set latches 0
    foreach member $members {
        lassign $member inst x y rank source group
        if {$previous_source ne "" && $source ne $previous_source} {
            set latch [new_cell $lockup_master "scan_lockup_${index}_$position" $x $y]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect $previous_clock
            set previous_net [output_net $latch Q]
            lappend rows [list $index $position [$latch getName] [[$latch getMaster] getName] $previous_source Q $inverted]
            incr position
            incr latches
        }
        [$inst findITerm SI] connect $previous_net
        lappend rows [list $index $position [$inst getName] [[$inst getMaster] getName] $source QN $inverted]
        set previous_net [output_net $inst QN]
        set previous_source $source
        set previous_clock [[$inst findITerm CLK] getNet]
        set inverted [expr {!$inverted}]
        incr position
    }

    # scan output: the buffer that held the port low now takes the chain
    set out_bterm [$block findBTerm $out_port]
    set out_net [$out_bterm getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old_net [$input getNet]
        $input disconnect
        $input connect $previous_net
        remove_idle_ties $old_net
    } elseif {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        if {$driver ne ""} {
            odb::dbInst_destroy [$driver getInst]
        }
        set buffer [port_buffer "scan_output_$index" $out_bterm]
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm Y] connect $out_net
    } else {
        error "stitch: $out_port is driven by [[$driver getInst] getName], neither a buffer nor a tie"
    }
    lappend rows [list $index $position $out_port port "" "" $inverted]
    return [list $rows $latches]
}

proc remove_idle_ties {net} {
    if {$net eq "NULL"} {
        return
    }
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# Stitches the scan flops clocked from the ports in clocks into chains from in_ports to
# out_ports, and returns the rows of chains.tsv. Where one chain takes several clocks, its flops
# go clock by clock, in the order given, so that it crosses each only once.
proc stitch_chains {clocks in_ports out_ports args} {
    set options [dict merge {-flops SDFH* -avoid_last "" -lockup DLLx1_ASAP7_75t_L} $args]
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match [dict get $options -flops] [[$inst getMaster] getName]]} {
            continue
        }
        set source [clock_source [$inst findITerm CLK]]
        if {$source ni $clocks} {
            continue
        }
        lassign [inst_centre $inst] x y
        set group [[[$inst findITerm CLK] getNet] getName]
        lappend flops [list $inst $x $y [lsearch $clocks $source] $source $group]
    }
    set count [llength $in_ports]
    if {[llength $flops] < $count} {
        error "stitch: [llength $flops] flops on [join $clocks {, }] for $count chains"
    }

    set rows {}
    set latches 0
    foreach members [order_chains $flops $count] in_port $in_ports out_port $out_ports {
        set members [lsort -integer -index 3 $members]
        if {[dict get $options -avoid_last] ne ""} {
            set members [keep_off_end $members [dict get $options -avoid_last]]
        }
        lassign [stitch_chain [regsub -all {\D} $in_port ""] $members $in_port $out_port [dict get $options -lockup]] chain_rows chain_latches
        set rows [concat $rows $chain_rows]
        incr latches $chain_latches
        puts [format "chain %s to %s on %s: %d flops" $in_port $out_port [join $clocks ", "] [llength $members]]
    }
    puts "lockup latches: $latches"
    return $rows
}

# Instances are written as the timer names them, without the escapes of the database.
proc write_chains {path rows} {
    set file [open $path w]
    puts $file [join {chain position instance cell clock output inverted} "\t"]
    foreach row $rows {
        lset row 2 [string map {\\ ""} [lindex $row 2]]
        puts $file [join $row "\t"]
    }
    close $file
}
