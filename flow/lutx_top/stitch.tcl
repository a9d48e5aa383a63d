source [file join [file dirname [info script]] setup.tcl]
source flow/common/pins.tcl
source flow/common/stitch.tcl

# The RTL runs each chain from scan_in through the four slices to scan_out. The top's own flops
# go into the hops of that path by location: those west of slice 0's scan pins ahead of it,
# those between two slices' scan pins between them, and those east of slice 3's after it. In
# each hop the flops of one clock are cut into one band a chain by height, each taken from west
# to east, so that every hop runs once across its stretch of the strip.

set slices [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lutx_slice"} continue
    $inst getName
}]]

proc pin_x {inst pin} {
    set box [[[[ord::get_db_block] findInst $inst] findITerm $pin] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# hop boundaries along x, from the scan pins of chain 0
set bounds {}
foreach name $slices {
    lappend bounds [pin_x $name "scan_in\[0\]"]
}
set hops [expr {[llength $slices] + 1}]
puts "hop bounds: [lmap bound $bounds { format %.1f [ord::dbu_to_microns $bound] }] um"

proc hop_of {x bounds} {
    set hop 0
    foreach bound $bounds {
        if {$x < $bound} {
            return $hop
        }
        incr hop
    }
    return $hop
}

# top flops of each clock, by hop
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source ni {clk ring_clk}} {
        error "stitch: [$inst getName] is clocked from '$source'"
    }
    lassign [inst_centre $inst] x y
    dict lappend flops "$source [hop_of $x $bounds]" [list $inst $x $y 0 $source [[[$inst findITerm CLK] getNet] getName]]
}

# Bands of equal count by height, each in order from west to east.
proc cut_bands {members count} {
    set sorted [lsort -integer -index 2 $members]
    set total [llength $sorted]
    set bands {}
    set first 0
    for {set i 0} {$i < $count} {incr i} {
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend bands [lsort -integer -index 1 [lrange $sorted $first $last]]
        set first [expr {$last + 1}]
    }
    return $bands
}

proc iterm_net {inst pin} {
    [[[ord::get_db_block] findInst $inst] findITerm $pin] getNet
}

proc port_buffer_of {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "stitch: no buffer at port [$bterm getName]"
}

# Rows of the slice's own chain file, by chain, for the chain file of the top.
set slice_rows [dict create]
set file [open $::env(SLICE_CHAINS)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line "\t"] chain position instance cell clock output inverted
    dict lappend slice_rows $chain [list $instance $cell $clock $output $inverted]
}
close $file

set rows {}
set placed 0
foreach {clock chains} {clk {0 15} ring_clk {16 16}} {
    lassign $chains low high
    set count [expr {$high - $low + 1}]
    set pieces [dict create]
    for {set hop 0} {$hop < $hops} {incr hop} {
        set members {}
        if {[dict exists $flops "$clock $hop"]} {
            set members [dict get $flops "$clock $hop"]
        }
        dict set pieces $hop [cut_bands $members $count]
    }

    # A hop can't end on a synchronizer's first stage, so a piece made of such flops alone joins
    # the nearest later piece of its chain that can end, or else the nearest earlier one.
    for {set index 0} {$index < $count} {incr index} {
        set ends {}
        for {set hop 0} {$hop < $hops} {incr hop} {
            set names [lmap member [lindex [dict get $pieces $hop] $index] { [lindex $member 0] getName }]
            lappend ends [expr {[llength [lsearch -all -not $names *.stage1*]] > 0}]
        }
        for {set hop 0} {$hop < $hops} {incr hop} {
            set piece [lindex [dict get $pieces $hop] $index]
            if {![llength $piece] || [lindex $ends $hop]} continue
            set later [lsearch -start [expr {$hop + 1}] $ends 1]
            set earlier [lindex [lsearch -all [lrange $ends 0 $hop] 1] end]
            set other [expr {$later >= 0 ? $later : $earlier}]
            if {$other eq ""} {
                error "stitch: every flop of chain piece $index on $clock is a synchronizer's first stage"
            }
            set bands [dict get $pieces $other]
            lset bands $index [expr {$other > $hop ? [concat $piece [lindex $bands $index]] : [concat [lindex $bands $index] $piece]}]
            dict set pieces $other $bands
            set bands [dict get $pieces $hop]
            lset bands $index {}
            dict set pieces $hop $bands
        }
    }

    for {set chain $low} {$chain <= $high} {incr chain} {
        set in_bterm [$block findBTerm "scan_in\[$chain\]"]
        set out_bterm [$block findBTerm "scan_out\[$chain\]"]
        set input_buffer [port_buffer_of $in_bterm]
        set output_buffer [port_buffer_of $out_bterm]
        set position 0
        set inverted 0
        set own 0

        for {set hop 0} {$hop < $hops} {incr hop} {
            # ends of the hop
            if {$hop == 0} {
                set from [[$input_buffer findITerm Y] getNet]
            } else {
                set from [iterm_net [lindex $slices [expr {$hop - 1}]] "scan_out\[$chain\]"]
            }
            if {$hop == $hops - 1} {
                set to [$output_buffer findITerm A]
            } else {
                set to [[$block findInst [lindex $slices $hop]] findITerm "scan_in\[$chain\]"]
            }

            set members [lindex [dict get $pieces $hop] [expr {$chain - $low}]]
            if {[llength $members]} {
                set members [keep_off_end $members *.stage1*]
            }
            set previous $from
            foreach member $members {
                set inst [lindex $member 0]
                [$inst findITerm SI] connect $previous
                lappend rows [list $chain $position [$inst getName] [[$inst getMaster] getName] $clock QN $inverted]
                set previous [output_net $inst QN]
                set inverted [expr {!$inverted}]
                incr position
                incr own
            }
            $to disconnect
            $to connect $previous

            # the slice's own chain
            if {$hop < $hops - 1} {
                set name [lindex $slices $hop]
                foreach entry [dict get $slice_rows $chain] {
                    lassign $entry instance cell slice_clock output slice_inverted
                    if {$cell eq "port"} {
                        set inverted [expr {$inverted ^ $slice_inverted}]
                        continue
                    }
                    lappend rows [list $chain $position $name/$instance $cell $slice_clock $output [expr {$inverted ^ $slice_inverted}]]
                    incr position
                }
            }
        }
        lappend rows [list $chain $position "scan_out\[$chain\]" port "" "" $inverted]
        puts [format "chain %2d on %s: %d flops, %d of them the top's" $chain $clock $position $own]
        incr placed $own
    }
}
puts "top flops stitched: $placed"
write_chains [file join $::env(STAGE_DIR) chains.tsv] $rows

# nets that lost all their loads to the chains
foreach inst $slices {
    foreach chain [bus scan_out 17] {
        set net [iterm_net $inst $chain]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            error "stitch: $inst/$chain drives nothing"
        }
    }
}

estimate_parasitics -placement
report_stage stitch
write_stage
