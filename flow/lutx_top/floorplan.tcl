source [file join [file dirname [info script]] setup.tcl]

set slice_master [[ord::get_db] findMaster lutx_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# slice row
# Slices step on a grid of 0.432 um, the least multiple of the site width and of the M3 and M5
# pitches, so that their pins land on the top's tracks in all four places.
set slice_grid 0.432
set end_space [expr {ceil(5.0 / $slice_grid) * $slice_grid}]
set slice_pitch [expr {floor(($slice_width + 10.0) / $slice_grid) * $slice_grid}]
set core_margin 1.08
set strip_height 70.0

set die_width [expr {2 * $end_space + 3 * $slice_pitch + $slice_width}]
set die_height [expr {ceil(($core_margin + $slice_height + $strip_height) / 0.27) * 0.27}]
set strip_bottom [expr {$core_margin + $slice_height}]
set strip_top [expr {$die_height - $core_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, slice pitch %.3f um, strip %.2f to %.2f um" \
    $die_width $die_height $slice_pitch $strip_bottom $strip_top]

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# Rows stop 5 um short of every macro side, which leaves the channels between the slices
# and the ends beside the outer slices without rows, and row pieces under 4 um go too, which
# clears the pin channels of the queue row. Cells there could reach the rest of the strip
# only through a narrow channel.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 5 \
    -halo_width_y 2 \
    -row_min_width 4

source [file join [file dirname [info script]] pdn.tcl]

# The write masks of the queue macros are tied high, 1,024 pins on one net: each pin gets a
# tie cell of its own, which placement puts beside it.
repair_tie_fanout -separation 0.5

report_design_area
write_stage
