# ring reset into the slices
# Each slice bounds its ring reset into clk by its port budget plus one clk period from the ring_clk edge at the top. Timed flat, the path runs on into the slice's synchronizers, where the top's bound of one clk period on every path from ring_clk to clk would otherwise take it over, so the slice's bound is kept for the paths through each slice's ring_rst_n.
set_max_delay 4740 -ignore_clock_latency -from [get_clocks ring_clk] -through [get_pins {u_slice_*/ring_rst_n}] -to [get_clocks clk]

# scan hops into and out of the slices, functional mode
# These are the hops of the functional mode's constraints, written through the slices' pins, which are hierarchical here and end no path.
if {!$scan_mode} {
    # scan_en is low in this mode, so a slice's scan output reaches only scan inputs that their muxes do not select
    set_false_path -setup -through [get_pins {u_slice_*/scan_out[*]}]
    # scan_en is low in this mode, so a slice's scan inputs reach only mux inputs that are not selected
    set_false_path -setup -through [get_pins {u_slice_*/scan_in[*]}]
}
