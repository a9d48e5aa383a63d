set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set base [file join $::env(STAGE_DIR) eco2]
set route_args {-bottom_routing_layer M2 -top_routing_layer M7}
source [file join [file dirname [info script]] route_settings.tcl]
strip_route_settings $block
set db [ord::get_db]

proc um {value} {
    return [format %.1f [ord::dbu_to_microns $value]]
}

# The readies, the reset pin into them in the shift mode, and the ring reset into each slice.
set ready_ports {sq_op_ready rf_opd_ready}
proc report_eco {name} {
    global base ready_ports
    set ring_pins [get_pins {u_slice_*/ring_rst_n}]
    set groups [list \
        readies max slow [list -to [get_ports $ready_ports]] \
        readies min fast [list -to [get_ports $ready_ports]] \
        reset_pin max shift_slow [list -from [get_ports rst_n] -to [get_ports $ready_ports]] \
        ring_reset max slow [list -through $ring_pins -to [get_clocks clk]]]
    set file [open ${base}_${name}_paths.txt w]
    foreach {label delay scene selection} $groups {
        puts $file "## $label, $delay delay, $scene"
        puts $file [capture report_checks -path_delay $delay -corner $scene {*}$selection -group_path_count 4 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    }
    close $file

    set summary [open ${base}_${name}_summary.txt w]
    foreach {label delay scene selection} $groups {
        set path [lindex [find_timing_paths -path_delay $delay -corner $scene {*}$selection] 0]
        set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
        puts $summary [format "%-10s %-5s %-10s worst slack %s ps" $label [expr {$delay eq "max" ? "setup" : "hold"}] $scene $slack]
    }
    foreach pin $ring_pins {
        set path [lindex [find_timing_paths -path_delay max -corner slow -through $pin -to [get_clocks clk]] 0]
        if {$path eq ""} {
            puts $summary "[get_full_name $pin] no path"
            continue
        }
        puts $summary [format "%s arrival %.1f ps from the ring clock edge, slack %.1f ps" [get_full_name $pin] \
            [get_property $path arrival] [get_property $path slack]]
    }
    close $summary
    report_top $name
}

# before
read_spef $::env(INPUT_SPEF)
report_eco eco2_start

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

global_route -start_incremental

# The synchronizer's bypass under test_mode is a single gate that reads the second stage, and
# whose output is the domain's reset, active high. Each new branch starts with an inverter on it.
proc reset_gate {sync} {
    global block
    set stage [$block findInst "$sync.u_sync.stage2\$_DFF_P_"]
    if {$stage eq "NULL"} {
        error "eco2: no second stage in $sync"
    }
    set gates {}
    foreach iterm [[[$stage findITerm QN] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match OA222* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    if {[llength [lsort -unique $gates]] != 1} {
        error "eco2: $sync's bypass gate not found"
    }
    return [lindex $gates 0]
}

set touched {}
set added {}
proc add_cell {master name x y} {
    global block db added
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend added $inst
    return $inst
}
proc add_net {name} {
    global block touched
    set net [odb::dbNet_create $block $name]
    lappend touched $net
    return $net
}
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
proc move_pin {iterm net} {
    global touched
    lappend touched [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}

# ready gates
# Each ready port takes its register ANDed with the domain's reset, so that no transfer is taken at
# an edge in reset. The gate goes between the register's inverter and the port buffer.
# rf_opd_ready stands beside the synchronizer, and takes the reset from a new inverter on the
# bypass gate, whose output is the domain's reset, active high.
set reset_mux [reset_gate u_reset]
set reset_high [[$reset_mux findITerm Y] getNet]
lassign [pin_xy [$reset_mux findITerm Y]] mux_x mux_y
set reset_inverter [add_cell INVx6_ASAP7_75t_L eco2_reset_inverter $mux_x $mux_y]
[$reset_inverter findITerm A] connect $reset_high
lappend touched $reset_high
set reset_low [add_net eco2_reset_n]
[$reset_inverter findITerm Y] connect $reset_low

proc port_register_net {port} {
    global block
    set port_buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$port_buffer getMaster] getName]]} {
        error "eco2: $port has no port buffer"
    }
    return [$port_buffer findITerm A]
}
proc gate_port {port master} {
    global touched
    set buffer_input [port_register_net $port]
    set register_net [$buffer_input getNet]
    lassign [pin_xy $buffer_input] x y
    set gate [add_cell $master eco2_${port}_gate $x $y]
    set gated [add_net eco2_${port}]
    lappend touched $register_net
    move_pin $buffer_input $gated
    [$gate findITerm Y] connect $gated
    puts [format "%s: gate at %.1f %.1f between %s and %s" $port $x $y [$register_net getName] \
        [[$buffer_input getInst] getName]]
    return [list $gate $register_net]
}
lassign [gate_port rf_opd_ready AND2x2_ASAP7_75t_L] gate register_net
[$gate findITerm A] connect $register_net
[$gate findITerm B] connect $reset_low

# sq_op_ready is 240 um west on the die's edge. Through the bypass gate and two repeaters its output
# budget was met in the layout by 10 ps but missed by 40 ps in flat timing, so its gate takes the
# reset as (test_mode or synchronizer) and (test_mode and pin) apart: the functional part is a NOR
# of test_mode and the second stage's QN beside the stage, carried west through four inverters on
# M6 and M7, the first beside the NOR, and the test part, which case analysis holds at 0 in the
# functional mode, is an AND of test_mode and the pin beside the pin's buffer. The gate is an OA21
# of their OR and the register.
proc nearest_net {nets x y} {
    set best ""
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [pin_xy $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {$best eq ""} {
        error "eco2: no driven net to take"
    }
    return [lindex $best 0]
}
set stage [$block findInst "u_reset.u_sync.stage2\$_DFF_P_"]
set stage_low [[$stage findITerm QN] getNet]
lassign [pin_xy [$stage findITerm QN]] stage_x stage_y
# nets behind a port's buffers and inverters that carry the port's own sense
proc same_sense_nets {port} {
    global block
    set found {}
    set queue [list [[$block findBTerm $port] getNet] 1]
    while {[llength $queue]} {
        set queue [lassign $queue net sense]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master]} {
                continue
            }
            set next [[$inst findITerm Y] getNet]
            set next_sense [expr {[string match INV* $master] ? !$sense : $sense}]
            if {$next_sense} {
                lappend found $next
            }
            lappend queue $next $next_sense
        }
    }
    return $found
}
set test_nets [same_sense_nets test_mode]
set pin_nets [same_sense_nets rst_n]
if {![llength $test_nets] || ![llength $pin_nets]} {
    error "eco2: test_mode or rst_n has no buffered net"
}

set functional [add_cell NOR2x2_ASAP7_75t_L eco2_sq_reset_nor $stage_x $stage_y]
[$functional findITerm A] connect [nearest_net $test_nets $stage_x $stage_y]
[$functional findITerm B] connect $stage_low
lappend touched $stage_low [nearest_net $test_nets $stage_x $stage_y]
set source [add_net eco2_sq_reset_n]
[$functional findITerm Y] connect $source
set reset_nets [list eco2_sq_reset_n]

lassign [gate_port sq_op_ready OA21x2_ASAP7_75t_L] gate register_net
[$gate findITerm B] connect $register_net
lassign [pin_xy [$gate findITerm B]] far_x far_y
foreach step {1 2 3 4} share {0.0 0.3 0.6 0.9} {
    set x [expr {$stage_x + ($far_x - $stage_x) * $share}]
    set y [expr {$stage_y + ($far_y - $stage_y) * $share}]
    set repeater [add_cell INVx8_ASAP7_75t_L eco2_sq_reset_repeater$step $x $y]
    [$repeater findITerm A] connect $source
    set source [add_net eco2_sq_reset_n$step]
    [$repeater findITerm Y] connect $source
    lappend reset_nets eco2_sq_reset_n$step
}
[$gate findITerm A1] connect $source
route_nets_on_layers [get_nets $reset_nets] M6-M7

set pin_net [nearest_net $pin_nets $far_x $far_y]
lassign [pin_xy [$pin_net getFirstOutput]] pin_x pin_y
set test_net [nearest_net $test_nets $pin_x $pin_y]
set test_part [add_cell AND2x2_ASAP7_75t_L eco2_sq_test_reset_and $pin_x $pin_y]
[$test_part findITerm A] connect $test_net
[$test_part findITerm B] connect $pin_net
lappend touched $test_net $pin_net
set test_reset [add_net eco2_sq_test_reset_n]
[$test_part findITerm Y] connect $test_reset
[$gate findITerm A2] connect $test_reset
puts [format "sq_op_ready: reset from %s and %s, test part from %s and %s" [$stage_low getName] \
    [[nearest_net $test_nets $stage_x $stage_y] getName] [$test_net getName] [$pin_net getName]]

# ring reset into the far slices
# The inverter chain from the ring reset's bypass gate to u_slice_2 and u_slice_3 runs along the
# strip in short steps with a slow gate at its head, and reached the far slice about 480 ps after
# the ring clock edge. A new inverter on the bypass gate drives a wire on M6 and M7 to the
# last inverter that both slices share, which keeps its loads.
proc reset_chain {iterm} {
    set chain {}
    set inversions 0
    while 1 {
        set driver [[$iterm getNet] getFirstOutput]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} {
            return $chain
        }
        if {[string match INV* $master]} {
            incr inversions
        }
        # the reset's sense at this cell's input: high at the slice pin, so an odd count is active high
        lappend chain [list $inst [expr {$inversions % 2 == 0}]]
        set iterm [$inst findITerm A]
    }
}
set ring_mux [reset_gate u_ring_reset]
set ring_high [[$ring_mux findITerm Y] getNet]
set chains {}
foreach slice {u_slice_2 u_slice_3} {
    lappend chains [reset_chain [[$block findInst $slice] findITerm ring_rst_n]]
}
set shared ""
foreach step [lindex $chains 0] {
    lassign $step inst active_low
    if {$active_low && [lsearch -exact -index 0 [lindex $chains 1] $inst] >= 0} {
        set shared $inst
        break
    }
}
if {$shared eq ""} {
    error "eco2: the far slices share no inverter of the ring reset whose input is active low"
}
if {[[[$shared findITerm A] getNet] getFirstOutput] eq "NULL"} {
    error "eco2: [$shared getName] has an undriven input"
}
lassign [pin_xy [$ring_mux findITerm Y]] ring_x ring_y
set ring_inverter [add_cell INVx8_ASAP7_75t_L eco2_ring_reset_inverter $ring_x $ring_y]
[$ring_inverter findITerm A] connect $ring_high
lappend touched $ring_high
set ring_trunk [add_net eco2_ring_reset_n]
[$ring_inverter findITerm Y] connect $ring_trunk
set old_net [[$shared findITerm A] getNet]
move_pin [$shared findITerm A] $ring_trunk
if {[llength [$old_net getITerms]] < 2} {
    error "eco2: [$old_net getName] is left without a load"
}
route_nets_on_layers [get_nets eco2_ring_reset_n] M6-M7
puts [format "ring reset: %s at %.1f %.1f now fed from the bypass gate %s through %s" [$shared getName] \
    {*}[pin_xy [$shared findITerm A]] [$ring_mux getName] [$ring_inverter getName]]

global_connect
detailed_placement
foreach inst $added {
    set box [$inst getBBox]
    puts [format "%s (%s) at %s %s" [$inst getName] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]]]
}

# route the changed nets
# Only the nets whose pins changed lose their wires. The router keeps every other wire and
# routes these again.
set touched [lsort -unique $touched]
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
report_eco eco2_routed

# repair on extracted wires
# No start cell moves or is taken out. Repair runs only where an end misses its margin, since
# hold repair would pad ends that already meet it.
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
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [dict get $start_cells $name]
    }
}

# fillers back
# Each recorded filler returns where no new cell stands, and the gaps that new cells leave are
# filled afresh.
set new_boxes {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_boxes [$inst getBBox]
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
    foreach box $new_boxes {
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
filler_placement -prefix ECO2_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
puts "fillers put back: $restored, taken out for new cells: [llength $dropped]"
puts "wiring faults: [wiring_faults]"

source [file join [file dirname [info script]] chains.tcl]
puts "scan stages in order: [check_chains $::env(CHAINS)]"

# the DEF is written before extraction, which drops the router's patches
write_stage
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} [file rootname $::env(OUTPUT_DB)].v
load_extraction [file rootname $::env(OUTPUT_DB)].spef
report_eco eco2
