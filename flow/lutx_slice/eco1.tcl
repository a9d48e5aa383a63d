set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_TOOL)
set base [file join $::env(STAGE_DIR) eco1]
set route_args {-bottom_routing_layer M2 -top_routing_layer M6}
set gate_sizes {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set widest_gate ICGx8DC_ASAP7_75t_L
# the leaf buffer's sizes that fit in its own footprint
set leaf_sizes {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set slew_bound 50

proc um {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

# macros, their clock drivers and the tree above them
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $queue_master} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 4} {
    error "eco1: [llength $macros] overflow-queue macros found, 4 expected"
}

proc clock_driver {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "eco1: [$inst getName]/$pin has no buffer driving it"
    }
    return [$driver getInst]
}

# The macros' clocks, read paths, input paths and enables, with the clock arrival and slew of
# each macro pin, at SS and FF.
proc report_eco {name} {
    global base macros
    set paths ${base}_${name}_paths.txt
    set file [open $paths w]
    close $file
    set macro_names [lmap macro $macros {$macro getName}]
    set read_pins [get_pins [lmap macro_name $macro_names {string cat $macro_name /rd_out*}]]
    set input_pins [get_pins [concat {*}[lmap macro_name $macro_names {list $macro_name/addr_in* $macro_name/we_in $macro_name/wd_in*}]]]
    set enable_pins [get_pins [lmap macro_name $macro_names {string cat $macro_name /ce_in}]]
    set gates [get_cells -quiet g_queue*.u_ram.u_gate.u_icg]
    if {[llength $gates]} {
        set enable_pins [concat $enable_pins [get_pins -of_objects $gates -filter "name==ENA||name==SE"]]
    }
    foreach {label option pins} [list read -from $read_pins input -to $input_pins enable -to $enable_pins] {
        foreach {delay scene} {max slow min fast max fast min slow} {
            set text [capture report_checks -path_delay $delay -corner $scene $option $pins -group_path_count 3 \
                -format full_clock_expanded -fields {slew cap} -digits 1]
            set file [open $paths a]
            puts $file "## $label paths, $delay delay, $scene\n$text"
            close $file
        }
    }

    set summary [open ${base}_${name}_summary.txt w]
    foreach {label option pins} [list read -from $read_pins input -to $input_pins enable -to $enable_pins] {
        foreach {delay scene} {max slow min fast} {
            set path [lindex [find_timing_paths -path_delay $delay -corner $scene $option $pins] 0]
            set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
            puts $summary [format "%-7s %-4s %-5s worst slack %s ps" $label [expr {$delay eq "max" ? "setup" : "hold"}] $scene $slack]
        }
    }
    foreach macro $macros {
        set pin [$macro getName]/clk
        foreach scene {slow fast} {
            lassign [clock_arrivals $pin clk $scene] early late
            set slew [get_property [get_pins $pin] slew_max]
            puts $summary [format "%s %-4s clock arrival %.1f to %.1f ps, slew %.1f ps" $pin $scene $early $late $slew]
        }
    }
    close $summary
    report_corners $name
}

# before
read_spef $::env(INPUT_SPEF)
report_eco eco1_start
set start_arrival {}
foreach macro $macros {
    dict set start_arrival [$macro getName] [clock_arrival [$macro getName]/clk clk slow]
}

proc estimated_arrivals {} {
    global macros
    estimate_parasitics -placement
    set found {}
    foreach macro $macros {
        set pin [$macro getName]/clk
        dict set found [$macro getName] [list [clock_arrival $pin clk slow] [get_property [get_pins $pin] slew_max]]
    }
    return $found
}
set start_estimate [estimated_arrivals]

# start cells
# Every start cell is locked, so that legalizing moves only the cells that the ECO adds. The
# fillers are recorded and taken out, and put back at the end wherever no new cell stands.
set fillers {}
set start_cells {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    } else {
        dict set start_cells [$inst getName] [$inst getPlacementStatus]
    }
}
remove_fillers
foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
}
puts "start cells locked: [dict size $start_cells], fillers taken out: [llength $fillers]"

# site of each gate
# The nearest run of free sites west of the macro's clk pin that holds the widest gate, in the
# rows beside the pin, so that any size of the gate fits at the same origin.
set rows {}
foreach row [$block getRows] {
    lappend rows $row
}
proc free_site {pin_x pin_y width} {
    global block rows
    set reach [ord::microns_to_dbu 3.0]
    set nearby {}
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell yMax] > $pin_y - 2 * $reach && [$cell yMin] < $pin_y + 2 * $reach && [$cell xMin] < $pin_x} {
            lappend nearby [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        }
    }
    set best ""
    foreach row $rows {
        set box [$row getBBox]
        set row_y [$box yMin]
        if {abs($row_y - $pin_y) > $reach || [$box xMin] >= $pin_x} {
            continue
        }
        set site_width [[$row getSite] getWidth]
        set occupied {}
        foreach cell $nearby {
            lassign $cell x1 y1 x2 y2
            if {$y1 < [$box yMax] && $y2 > [$box yMin] && $x2 > [$box xMin] && $x1 < [$box xMax]} {
                lappend occupied [list $x1 $x2]
            }
        }
        set x [expr {[$box xMin] + (min($pin_x, [$box xMax]) - $width - [$box xMin]) / $site_width * $site_width}]
        while {$x >= [$box xMin]} {
            set clash ""
            foreach span $occupied {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                    set clash $span
                    break
                }
            }
            if {$clash eq ""} {
                set distance [expr {abs($pin_x - $x - $width) + abs($pin_y - $row_y)}]
                if {$best eq "" || $distance < [lindex $best 3]} {
                    set best [list $x $row_y [$row getOrient] $distance]
                }
                break
            }
            set x [expr {[$box xMin] + ([lindex $clash 0] - $width - [$box xMin]) / $site_width * $site_width}]
        }
    }
    if {$best eq ""} {
        error "eco1: no free site within 3 um of the rows at [um $pin_y]"
    }
    return $best
}

# scan_en and its buffer tree
# In the functional mode scan_en is timed as data, and a gate's test pin is checked against the
# gate's early clock. The test pin therefore takes the net of the tree whose driver's late arrival,
# plus 1 ps for each um of wire to the gate, is least.
set scan_nets [free_tree_nets [$block findNet scan_en]]
proc scan_source {nets x y} {
    set best ""
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set arrival [clock_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] clk slow]
        if {$arrival eq ""} {
            continue
        }
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found px py
            set cost [expr {$arrival + [ord::dbu_to_microns [expr {abs($px - $x) + abs($py - $y)}]]}]
            if {$best eq "" || $cost < [lindex $best 1]} {
                set best [list $net $cost]
            }
        }
    }
    if {$best eq ""} {
        error "eco1: no net of the scan_en tree has an arrival"
    }
    return [lindex $best 0]
}

# The global router follows the edits from here, so that it routes again only what they touch.
global_route -start_incremental

# gates
# Each gate keeps the name that the patched RTL gives it. The leaf buffer that fed the macro
# stays and drives the gate's clock pin.
set touched {}
set gates {}
set scan_groups {}
set db [ord::get_db]
foreach macro $macros {
    set name [$macro getName]
    set clock_pin [$macro findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set leaf [clock_driver $macro clk]
    set leaf_net [[$leaf findITerm Y] getNet]

    set widest [$db findMaster $widest_gate]
    lassign [free_site $pin_x $pin_y [$widest getWidth]] x y orient distance
    set gate_name [string map {u_macro u_gate.u_icg} $name]
    set gate [odb::dbInst_create $block [$db findMaster [lindex $gate_sizes 0]] $gate_name]
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM

    set gated_net [odb::dbNet_create $block [string map {u_macro macro_clk} $name]]
    $clock_pin disconnect
    $clock_pin connect $gated_net
    [$gate findITerm GCLK] connect $gated_net
    [$gate findITerm CLK] connect $leaf_net
    set enable_net [[$macro findITerm ce_in] getNet]
    [$gate findITerm ENA] connect $enable_net
    set scan_net [scan_source $scan_nets $x $y]
    [$gate findITerm SE] connect $scan_net

    lappend gates $gate
    lappend touched $gated_net $leaf_net $enable_net $scan_net
    dict lappend scan_groups [$scan_net getName] $gate
    puts [format "%s at %s %s (%s), %s um from the clk pin, clock from %s, enable %s, test pin from %s" $gate_name \
        [um $x] [um $y] $orient [um $distance] [$leaf getName] [$enable_net getName] [$scan_net getName]]
}

# test pins and enables
# The early nets of the scan_en tree also feed scan flops with little setup slack, which the
# wire to the gates would slow. The macros' enable net is already loaded with 43 fF over the
# column. Each group of gate pins therefore gets a buffer of its own beside its source net's pin
# nearest to the gates, strong enough for the column's 150 um, because the gate's setup time at
# these pins grows with their slew (100 ps at 200 ps of slew at SS). The enables are taken ahead
# of the buffer that drives the macros' enable net, where that driver is a buffer, so that the
# macros' own enable keeps its load and the gates' clock, earlier than the macros', has time.
proc buffer_pins {net pins cell name} {
    global touched
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        $pin disconnect
        $pin connect $net
    }
    set centre_x [expr {$sum_x / [llength $pins]}]
    set centre_y [expr {$sum_y / [llength $pins]}]
    set nearest ""
    foreach iterm [$net getITerms] {
        if {$iterm in $pins} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $x $y]
        }
    }
    lassign $nearest distance x y
    insert_buffer -buffer_cell $cell -load_pins [lmap pin $pins {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
    set buffer [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
    lappend touched $net [[$buffer findITerm Y] getNet]
    puts [format "%s of %d gates from %s through %s at %s %s" [[[lindex $pins 0] getMTerm] getName] [llength $pins] \
        [$net getName] [$buffer getName] [um $x] [um $y]]
}

dict for {scan_name group} $scan_groups {
    buffer_pins [$block findNet $scan_name] [lmap gate $group {$gate findITerm SE}] BUFx12f_ASAP7_75t_L eco1_scan_en
}
set enable_groups {}
foreach gate $gates {
    set net [[$gate findITerm ENA] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
    }
    dict lappend enable_groups [$net getName] [$gate findITerm ENA]
}
dict for {enable_name pins} $enable_groups {
    buffer_pins [$block findNet $enable_name] $pins BUFx12f_ASAP7_75t_L eco1_enable
}
global_connect

# gate size and clock source
# The gate delays the macro's clock, so the leaf buffer's input may move one level up the tree,
# to the input net of the buffer that drove it, and the leaf buffer may take a smaller size in
# its own footprint. Every choice is timed on estimated wires, and the change against the start,
# estimated the same way, is added to the arrival on the extracted wires. Of the choices whose
# slew at the gate and at the macro stays under the bound, the one that arrives closest to the
# start is kept, the one with fewer changes where two are within 2 ps.
proc estimated_clock {} {
    global macros gates
    estimate_parasitics -placement
    set found {}
    foreach macro $macros gate $gates {
        set pin [$macro getName]/clk
        set slew [expr {max([get_property [get_pins $pin] slew_max], [get_property [get_pins [$gate getName]/CLK] slew_max])}]
        dict set found [$macro getName] [list [clock_arrival $pin clk slow] $slew]
    }
    return $found
}

set choices {}
foreach macro $macros gate $gates {
    set leaf [clock_driver $gate CLK]
    set parent [clock_driver $leaf A]
    dict set choices [$macro getName] [list $leaf [[$leaf findITerm A] getNet] [[$parent findITerm A] getNet]]
}
proc apply_choice {macro gate level size leaf_size} {
    global choices db
    lassign [dict get $choices [$macro getName]] leaf leaf_input parent_input
    $gate swapMaster [$db findMaster $size]
    $leaf swapMaster [$db findMaster $leaf_size]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect [expr {$level ? $parent_input : $leaf_input}]
}
set trials {}
foreach level {0 1} {
    foreach size $gate_sizes {
        foreach leaf_size $leaf_sizes {
            foreach macro $macros gate $gates {
                apply_choice $macro $gate $level $size $leaf_size
            }
            set estimate [estimated_clock]
            foreach macro $macros {
                set name [$macro getName]
                lassign [dict get $estimate $name] arrival slew
                set predicted [expr {[dict get $start_arrival $name] + $arrival - [lindex [dict get $start_estimate $name] 0]}]
                set changes [expr {$level + [lsearch $gate_sizes $size] + [lsearch $leaf_sizes $leaf_size]}]
                dict lappend trials $name [list $level $size $leaf_size $predicted $slew $changes]
                puts [format "%s level %d %s %s: arrival %.1f ps predicted (start %.1f), slew %.1f ps" $name $level $size \
                    $leaf_size $predicted [dict get $start_arrival $name] $slew]
            }
        }
    }
}
proc choose {name correction} {
    global trials start_arrival slew_bound
    set best ""
    foreach trial [lsort -integer -index 5 [dict get $trials $name]] {
        lassign $trial level size leaf_size predicted slew changes
        if {$slew > $slew_bound} {
            continue
        }
        set error [expr {abs($predicted + $correction - [dict get $start_arrival $name])}]
        if {$best eq "" || $error < [lindex $best end] - 2} {
            set best [list {*}$trial $error]
        }
    }
    if {$best eq ""} {
        error "eco1: no choice keeps the clock slew of $name under $slew_bound ps"
    }
    return $best
}
proc keep_choice {macro gate best correction} {
    global choices start_arrival touched
    set name [$macro getName]
    lassign $best level size leaf_size predicted slew
    apply_choice $macro $gate $level $size $leaf_size
    lassign [dict get $choices $name] leaf leaf_input parent_input
    lappend touched $leaf_input $parent_input
    foreach iterm [concat [$gate getITerms] [$leaf getITerms]] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend touched [$iterm getNet]
        }
    }
    puts [format "%s: %s, leaf buffer %s as %s %s, arrival %.1f ps predicted against %.1f, slew %.1f ps" $name $size \
        [$leaf getName] $leaf_size [expr {$level ? "one level up" : "where it was"}] [expr {$predicted + $correction}] \
        [dict get $start_arrival $name] $slew]
}
set chosen {}
foreach macro $macros gate $gates {
    set best [choose [$macro getName] 0]
    keep_choice $macro $gate $best 0
    dict set chosen [$macro getName] $best
}
detailed_placement
set touched [lsort -unique $touched]

# route the changed nets
# Only the nets whose pins changed lose their wires. The router keeps every other wire and
# routes these again.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc ${base}_drc.rpt {*}$route_args
puts "markers left after mending: [mend_route]"
load_extraction ${base}_routed.spef
report_eco eco1_routed

# second pass of the clock choice
# The routed clock wires differ from the estimate, so each macro's choice is made again with
# the difference between its routed and its predicted arrival, and routed again if it changes.
global_route -start_incremental
set touched {}
set changed 0
foreach macro $macros gate $gates {
    set name [$macro getName]
    set correction [expr {[clock_arrival $name/clk clk slow] - [lindex [dict get $chosen $name] 3]}]
    set best [choose $name $correction]
    puts [format "%s: routed arrival %.1f ps, %.1f ps from the prediction" $name [clock_arrival $name/clk clk slow] $correction]
    if {[lrange $best 0 2] ne [lrange [dict get $chosen $name] 0 2]} {
        keep_choice $macro $gate $best $correction
        dict set chosen $name $best
        incr changed
    }
}
if {$changed} {
    foreach net [lsort -unique $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental
if {$changed} {
    detailed_route -output_drc ${base}_drc.rpt {*}$route_args
    puts "markers left after mending: [mend_route]"
    load_extraction ${base}_routed.spef
    report_eco eco1_routed
}
puts "clock choices made again: $changed"

# repair on extracted wires
# No start cell moves or is taken out. Repair runs only where an end misses its margin, since
# hold repair would pad ends that already meet it. It may add buffers and resize cells within
# their footprint, and legalizing places the new cells in free sites alone.
proc eco_worst_slack {kind} {
    return [tcl::mathfunc::min {*}[lmap scene {slow fast shift_slow shift_fast} {sta::worst_slack -$kind -corner $scene}]]
}
set margin 5
set repaired 0
global_route -start_incremental
if {[eco_worst_slack max] < $margin} {
    repair_timing_in_place -setup -setup_margin $margin -skip_buffer_removal -skip_gate_cloning -skip_last_gasp \
        -match_cell_footprint
    incr repaired
}
if {[eco_worst_slack min] < $margin} {
    repair_timing_in_place -hold -hold_margin $margin -match_cell_footprint
    incr repaired
}
detailed_placement
global_route -end_incremental
if {$repaired} {
    detailed_route -output_drc ${base}_drc.rpt {*}$route_args
    puts "markers left after mending: [mend_route]"
}
puts [format "repair on extracted wires: %s, setup %.1f ps, hold %.1f ps" [expr {$repaired ? "run" : "not needed"}] \
    [eco_worst_slack max] [eco_worst_slack min]]
check_route ${base}_drc.rpt
puts "antenna violations: [check_antennas -report_file ${base}_antenna.txt]"

# start cells as they were
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [dict get $start_cells $name]
    }
}

# fillers back
# Each recorded filler returns where no new cell stands, and the gaps that new cells leave are
# filled afresh.
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend added [$inst getBBox]
    }
}
set restored 0
set dropped {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set cell [$db findMaster $master]
    set x2 [expr {$x + [$cell getWidth]}]
    set y2 [expr {$y + [$cell getHeight]}]
    set clash 0
    foreach box $added {
        if {[$box xMin] < $x2 && [$box xMax] > $x && [$box yMin] < $y2 && [$box yMax] > $y} {
            set clash 1
            break
        }
    }
    if {$clash} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO1_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
puts "fillers put back: $restored, taken out for new cells: [llength $dropped]"
set file [open ${base}_fillers_removed.txt w]
puts $file [join $dropped \n]
close $file
puts "wiring faults: [wiring_faults]"

# the DEF is written before extraction, which drops the router's patches
write_stage
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} [file rootname $::env(OUTPUT_DB)].v
load_extraction [file rootname $::env(OUTPUT_DB)].spef
report_eco eco1
