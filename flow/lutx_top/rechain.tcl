# Each chain was stitched by location, with the top's flops in pieces between the slices, because
# that order routes the strip. The RTL runs each chain from scan_in through slice 0 to slice 3,
# and sign-off compares every slice input with it, so here the slices are joined as the RTL has
# them and the pieces follow slice 3 in their old order. Each piece keeps its wires and its hold
# buffers, and only the nets at its two ends and the slices' scan pins change.

proc rechain_sinks {net skip} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $skip} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc rechain_move {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

proc rechain {chains_in chains_out} {
    set block [ord::get_db_block]
    set slices [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "lutx_slice"} continue
        $inst getName
    }]]

    # old rows by chain, cut into segments: the pieces of top flops and the slices' own chains
    set rows [dict create]
    set file [open $chains_in]
    set header [gets $file]
    while {[gets $file line] >= 0} {
        set fields [split $line "\t"]
        dict lappend rows [lindex $fields 0] $fields
    }
    close $file

    set touched [dict create]
    set out_rows {}
    dict for {chain entries} $rows {
        set segments {}
        set current {}
        set key ""
        foreach fields [lrange $entries 0 end-1] {
            set instance [lindex $fields 2]
            set segment_key [expr {[regexp {^(u_slice_\d+)/} $instance -> slice] ? $slice : "top"}]
            if {$segment_key ne $key && [llength $current]} {
                lappend segments [list $key $current]
                set current {}
            }
            set key $segment_key
            lappend current $fields
        }
        if {[llength $current]} {
            lappend segments [list $key $current]
        }
        set port_row [lindex $entries end]

        # entry and exit inversion of each segment
        set spans {}
        for {set s 0} {$s < [llength $segments]} {incr s} {
            lassign [lindex $segments $s] key members
            set entry [lindex $members 0 6]
            set exit [expr {$s + 1 < [llength $segments] ? [lindex $segments [expr {$s + 1}] 1 0 6] : [lindex $port_row 6]}]
            lappend spans [list $key $members $entry $exit]
        }

        # nets: B(-1) is the scan input's buffer, B(i) slice i's scan output, A(i) its scan input
        set in_net [[[port_buffer_of [$block findBTerm "scan_in\[$chain\]"]] findITerm Y] getNet]
        set out_iterm [[port_buffer_of [$block findBTerm "scan_out\[$chain\]"]] findITerm A]
        set drivers [list $in_net]
        set slice_in {}
        foreach name $slices {
            set inst [$block findInst $name]
            lappend slice_in [$inst findITerm "scan_in\[$chain\]"]
            lappend drivers [[$inst findITerm "scan_out\[$chain\]"] getNet]
        }

        # hops that hold top flops, from the chain file: a hop without flops may still hold
        # repair buffers, which stay where they are
        set hops {}
        set hop 0
        foreach span $spans {
            if {[lindex $span 0] eq "top"} {
                lappend hops $hop
            } else {
                incr hop
            }
        }

        # the pieces ahead of each slice and after slice 3, as the sinks that start them and the
        # net that ends them
        set pieces {}
        foreach i $hops {
            set from [lindex $drivers $i]
            if {$i < [llength $slices]} {
                set head [rechain_sinks $from [lindex $slice_in $i]]
                set tail [[lindex $slice_in $i] getNet]
            } else {
                set head [rechain_sinks $from $out_iterm]
                set tail [$out_iterm getNet]
            }
            if {![llength $head] || $tail eq $from} {
                error "rechain: chain $chain has no piece in hop $i of the layout, as $chains_in has"
            }
            lappend pieces [list $i $head $tail]
        }

        # slices in a row, then the pieces after slice 3
        foreach piece $pieces {
            set i [lindex $piece 0]
            if {$i < [llength $slices]} {
                set pin [lindex $slice_in $i]
                dict set touched [[$pin getNet] getName] [$pin getNet]
                rechain_move $pin [lindex $drivers $i]
            }
        }
        set previous [lindex $drivers end]
        foreach piece $pieces {
            lassign $piece index head tail
            foreach iterm $head {
                if {[$iterm getNet] ne $previous} {
                    dict set touched [[$iterm getNet] getName] [$iterm getNet]
                    rechain_move $iterm $previous
                }
            }
            dict set touched [$previous getName] $previous
            set previous $tail
        }
        if {[lsearch -exact $hops [llength $slices]] < 0 && [$out_iterm getNet] ne [lindex $drivers end]} {
            error "rechain: chain $chain has buffers but no flops after slice 3"
        }
        if {[$out_iterm getNet] ne $previous} {
            dict set touched [[$out_iterm getNet] getName] [$out_iterm getNet]
            rechain_move $out_iterm $previous
            dict set touched [$previous getName] $previous
        }
        foreach net $drivers {
            dict set touched [$net getName] $net
        }

        # rows in the new order: the slices' segments, then the pieces, with inversions carried on
        set order [concat [lsearch -all -inline -not -index 0 $spans top] [lsearch -all -inline -index 0 $spans top]]
        set inverted 0
        set position 0
        foreach span $order {
            lassign $span key members entry exit
            foreach fields $members {
                lset fields 1 $position
                lset fields 6 [expr {[lindex $fields 6] ^ $entry ^ $inverted}]
                lappend out_rows [join $fields "\t"]
                incr position
            }
            set inverted [expr {$inverted ^ $entry ^ $exit}]
        }
        lset port_row 1 $position
        lset port_row 6 $inverted
        lappend out_rows [join $port_row "\t"]
        puts [format "chain %2d: slices joined as in the RTL, %d pieces after slice 3" $chain [llength $pieces]]
    }

    # the touched nets are routed again
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "rechain: [dict size $touched] nets to route again"

    set file [open $chains_out w]
    puts $file $header
    puts $file [join $out_rows \n]
    close $file
}

proc port_buffer_of {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "rechain: no buffer at port [$bterm getName]"
}
