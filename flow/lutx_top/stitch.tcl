source [file join [file dirname [info script]] setup.tcl]
source flow/common/pins.tcl
source flow/common/stitch.tcl
source [file join [file dirname [info script]] chains.tcl]

# Each chain runs from scan_in through the four slices to scan_out, as the RTL wires it, and the
# top's own flops follow slice 3. The slices' scan pins keep the nets of the RTL, so only the net
# from slice 3's scan output to the scan output's buffer is cut to take the top's flops.

set slices [lmap entry [lsort -integer -index 1 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lutx_slice"} continue
    list [$inst getName] [lindex [inst_centre $inst] 0]
}]] { lindex $entry 0 }]
puts "slices from west to east: [join $slices {, }]"

# top flops of each clock
set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source ni {clk ring_clk}} {
        error "stitch: [$inst getName] is clocked from '$source'"
    }
    lassign [inst_centre $inst] x y
    dict lappend flops $source [list $inst $x $y]
}

# Cuts flops into parts of equal count by x, from west to east.
proc cut_slabs {members count} {
    set sorted [lsort -integer -index 1 [lsort -integer -index 2 $members]]
    set total [llength $sorted]
    set slabs {}
    set first 0
    for {set i 0} {$i < $count} {incr i} {
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend slabs [lrange $sorted $first $last]
        set first [expr {$last + 1}]
    }
    return $slabs
}

# A slab is taken in columns of the given width from west to east, up the first and down the
# next, so that its hops run mostly on the vertical layers, and the strip's horizontal layers carry
# little more than the way out to the slab and back.
proc column_order {members width} {
    set columns [dict create]
    foreach member [lsort -integer -index 2 $members] {
        dict lappend columns [expr {[lindex $member 1] / $width}] $member
    }
    set order {}
    set up 1
    foreach column [lsort -integer [dict keys $columns]] {
        set members [dict get $columns $column]
        lappend order {*}[expr {$up ? $members : [lreverse $members]}]
        set up [expr {!$up}]
    }
    return $order
}

# A chain can't end on a synchronizer's first stage, whose output would then reach the port.
set avoid_last *.stage1*

set width [ord::microns_to_dbu 1.0]
set pieces [dict create]
set slabs [cut_slabs [dict get $flops clk] 16]
for {set chain 0} {$chain < 16} {incr chain} {
    dict set pieces $chain [keep_off_end [column_order [lindex $slabs $chain] $width] $avoid_last]
}
dict set pieces 16 [keep_off_end [column_order [dict get $flops ring_clk] $width] $avoid_last]

# rows of the slice's own chain file, by chain
set slice_rows [dict create]
set file [open $::env(SLICE_CHAINS)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line "\t"] chain position instance cell clock output inverted
    dict lappend slice_rows $chain [list $instance $cell $clock $output $inverted]
}
close $file

proc port_buffer_of {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "stitch: no buffer at port [$bterm getName]"
}

# stitching
set rows {}
set placed 0
dict for {chain members} $pieces {
    set clock [expr {$chain == 16 ? "ring_clk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    set inverted 0

    # the slices' own chains, joined as the RTL has them
    foreach name $slices {
        set found [scan_reach $net "$name/scan_in\[$chain\]" 0]
        if {$found < 0} {
            error "stitch: chain $chain does not reach $name/scan_in\[$chain\] as the RTL wires it"
        }
        set inverted [expr {$inverted ^ $found}]
        foreach entry [dict get $slice_rows $chain] {
            lassign $entry instance cell slice_clock output slice_inverted
            if {$cell eq "port"} {
                set inverted [expr {$inverted ^ $slice_inverted}]
                continue
            }
            lappend rows [list $chain $position $name/$instance $cell $slice_clock $output [expr {$inverted ^ $slice_inverted}]]
            incr position
        }
        set net [[[$block findInst $name] findITerm "scan_out\[$chain\]"] getNet]
    }

    # the top's flops, between slice 3 and the scan output's buffer
    set output [[port_buffer_of [$block findBTerm "scan_out\[$chain\]"]] findITerm A]
    set found [scan_reach $net "[[$output getInst] getName]/A" 0]
    if {$found < 0} {
        error "stitch: chain $chain does not reach the buffer of scan_out\[$chain\] from [lindex $slices end]"
    }
    set inverted [expr {$inverted ^ $found}]
    set previous [$output getNet]
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $previous
        lappend rows [list $chain $position [$inst getName] [[$inst getMaster] getName] $clock QN $inverted]
        set previous [output_net $inst QN]
        set inverted [expr {!$inverted}]
        incr position
    }
    $output disconnect
    $output connect $previous
    lappend rows [list $chain $position "scan_out\[$chain\]" port "" "" $inverted]
    puts [format "chain %2d on %s: %d flops, %d of them the top's, last %s" $chain $clock $position [llength $members] \
        [[lindex $members end 0] getName]]
    incr placed [llength $members]
}
puts "top flops stitched: $placed"
write_chains [file join $::env(STAGE_DIR) chains.tsv] $rows

estimate_parasitics -placement
report_stage stitch
write_stage
