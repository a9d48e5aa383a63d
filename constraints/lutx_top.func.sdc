source [file join [file dirname [info script]] lutx_top.func_base.sdc]

# scan hops into and out of the slices
# The slice's Liberty serves both modes, and the kit's scan flop times its scan input whatever scan_en holds, so case analysis leaves these hops timed. Their setup is checked in the shift mode, and hold in both.
# scan_en is low in this mode, so a slice's scan output reaches only scan inputs that their muxes do not select
set_false_path -setup -through [get_pins {u_slice_*/scan_out[*]}]
# scan_en is low in this mode, so a slice's scan inputs reach only mux inputs that are not selected
set_false_path -setup -to [get_pins {u_slice_*/scan_in[*]}]
