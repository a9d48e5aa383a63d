source [file join [file dirname [info script]] setup.tcl]

set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# overflow-queue macros
# Each macro holds one result vector, and its lane group is placed beside it, so the vectors run
# 0 to 3 from north to south. R0 puts the pins on the west edge, towards the lanes. Origins on a
# grid of 2.16 um keep every macro pin on an M4 track and every macro edge on a row.
set queues {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $queue_master} {
        lappend queues [$inst getName]
    }
}
set queues [lsort -dictionary $queues]
if {[llength $queues] != 4} {
    error "expected four $queue_master macros, found [llength $queues]"
}
set master [[ord::get_db] findMaster $queue_master]
set queue_width [ord::dbu_to_microns [$master getWidth]]
set queue_height [ord::dbu_to_microns [$master getHeight]]
set queue_left [expr {$core_right - $queue_width}]
set vector 0
foreach name $queues {
    set y [expr {$queue_bottom + (3 - $vector) * $queue_pitch}]
    place_macro -macro_name $name -location [list $queue_left $y] -orientation R0 -exact
    puts "vector $vector: $name at ($queue_left, $y)"
    incr vector
}

# Channel for the macro pins. Global placement keeps logic out of the 8 um west of the column,
# while the legalizer may still put the hold buffers of the macro inputs there.
set channel 8.0
set column_bottom [ord::microns_to_dbu $queue_bottom]
set column_top [ord::microns_to_dbu [expr {$queue_bottom + 3 * $queue_pitch + $queue_height}]]
set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {$queue_left - $channel}]] $column_bottom \
    [ord::microns_to_dbu $queue_left] $column_top]
$blockage setSoft

# rows, taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 1.08

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pdn.tcl]

report_design_area
write_stage
