# Late insertion delay of a block's clock pin at a slew, interpolated in its Liberty view.
proc view_insertion {lib pin slew} {
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    set arc [string first "max_clock_tree_path" $text $start]
    if {$start < 0 || $arc < 0 || ![regexp -start $arc {cell_rise\((\w+)\)[^v]*values\("([^"]+)"\)} $text -> template row]} {
        error "no insertion delay of pin $pin in $lib"
    }
    if {![regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
        error "no template $template in $lib"
    }
    set index [split $index ,]
    set row [split $row ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $row [expr {$i - 1}]]
    set y1 [lindex $row $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc mid_arrival {pin} {
    lassign [clock_arrivals $pin clk slow] early late
    expr {($early + $late) / 2}
}

# The tree builder left each slice's clock pin short of what the view's insertion delay asks for,
# so that the slices' registers ran 40 to 60 ps ahead of the top's. A buffer ahead of a pin that
# is short by more than 8 ps brings the slice's registers to about lead (ps) before the top's
# mean. The view gives the late arrival at the slice's latest register, and the mean lies the late
# derate and half the slice's own spread (ps) below that.
proc balance_slice_clocks {lead spread} {
    set block [ord::get_db_block]
    set slice_lib [lsearch -inline $::env(SLOW_LIBS) *lutx_slice*]
    set top_mean [mean [dict values [register_latencies clk slow [block_masters]]]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "lutx_slice"} continue
        set name [$inst getName]
        set pin $name/clk
        lassign [[$inst findITerm clk] getAvgXY] found x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

        set slew [get_property [get_pins $pin] slew_max]
        set insertion [expr {[view_insertion $slice_lib clk $slew] / 1.05 - $spread / 2.0}]
        set target [expr {$top_mean - $lead - $insertion}]
        set before [mid_arrival $pin]
        set added 0
        while {[mid_arrival $pin] < $target - 8} {
            if {$added == 4} {
                error "slice clocks: $pin still at [mid_arrival $pin] ps after $added buffers, against $target ps"
            }
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] -location $location \
                -buffer_name clkdelay_${name}_$added -net_name clkdelay_net_${name}_$added
            incr added
        }
        puts [format "%s: %.1f ps to %.1f ps with %d buffers, against %.1f ps (insertion %.1f ps at slew %.1f, top mean %.1f ps)" \
            $pin $before [mid_arrival $pin] $added $target $insertion $slew $top_mean]
    }
}
