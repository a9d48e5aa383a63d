# Inversions from a net to a target pin through buffers and inverters, or -1 where it is not
# reached. Repair puts buffers and pairs of inverters into the scan hops.
proc scan_reach {net target depth} {
    if {$depth > 40} {
        return -1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {"[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]" eq $target} {
            return 0
        }
        if {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
            set found [scan_reach [[$inst findITerm Y] getNet] $target [expr {$depth + 1}]]
            if {$found >= 0} {
                return [expr {[regexp {INV} $master] ? !$found : $found}]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {"port:[$bterm getName]" eq $target} {
            return 0
        }
    }
    return -1
}

# Walks every chain of the chain file from its scan input, through the scan pins of each slice
# and the top's flops, to its scan output, and fails where a stage is not reached in that order
# or is reached inverted. The file must run each chain through the slices from west to east, as
# the RTL wires them, before any of the top's flops.
proc check_chains {path} {
    set block [ord::get_db_block]
    set slices [lmap entry [lsort -integer -index 1 [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "lutx_slice"} continue
        list [$inst getName] [[$inst getBBox] xMin]
    }]] { lindex $entry 0 }]
    set rows [dict create]
    set file [open $path]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line "\t"] chain position instance cell
        dict lappend rows $chain [list $instance $cell]
    }
    close $file

    set stages 0
    dict for {chain entries} $rows {
        set targets {}
        set previous ""
        foreach entry $entries {
            lassign $entry instance cell
            if {[regexp {^(u_slice_\d+)/} $instance -> slice]} {
                if {$slice ne $previous} {
                    lappend targets "$slice/scan_in\[$chain\]"
                }
                set previous $slice
                continue
            }
            set previous ""
            lappend targets [expr {$cell eq "port" ? "port:$instance" : "$instance/SI"}]
        }

        set order [lmap slice $slices { set slice "$slice/scan_in\[$chain\]" }]
        if {[lrange $targets 0 [llength $slices]-1] ne $order || [llength [lsearch -all -regexp $targets {/scan_in\[}]] != [llength $slices]} {
            error "check_chains: chain $chain does not run through [join $slices {, }] in turn ahead of the top's flops"
        }

        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach target $targets {
            set found [scan_reach $net $target 0]
            if {$found != 0} {
                error "check_chains: chain $chain [expr {$found < 0 ? "does not reach" : "reaches inverted"}] $target"
            }
            incr stages
            if {[regexp {^(u_slice_\d+)/scan_in} $target -> slice]} {
                set net [[[$block findInst $slice] findITerm "scan_out\[$chain\]"] getNet]
            } elseif {![string match port:* $target]} {
                set name [string range $target 0 end-3]
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
                }
                set net [[$inst findITerm QN] getNet]
            }
        }
    }
    return $stages
}
