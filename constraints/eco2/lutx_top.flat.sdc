# ring reset into the slices
# Timed flat, the path from the ring clock edge at the top runs through each slice's ring_rst_n into
# its synchronizers, and is bounded by one clk period, so that the clk copies of the ring registers
# take their reset values within four clk cycles of that edge.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -through [get_pins {u_slice_*/ring_rst_n}] -to [get_clocks clk]

# scan hops into and out of the slices, functional mode
# These are the hops of the functional mode's constraints, written through the slices' pins, which are hierarchical here and end no path.
if {!$scan_mode} {
    # scan_en is low in this mode, so a slice's scan output reaches only scan inputs that their muxes do not select
    set_false_path -setup -through [get_pins {u_slice_*/scan_out[*]}]
    # scan_en is low in this mode, so a slice's scan inputs reach only mux inputs that are not selected
    set_false_path -setup -through [get_pins {u_slice_*/scan_in[*]}]
}
