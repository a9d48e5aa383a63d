# ring reset, from the top's ring reset synchronizer
# ring_rst_n comes from u_ring_reset at the top, not from a neighbour's ring register, so it has a
# budget of its own in place of the ring ports' 4,000 ps. Its bound into clk is one clk period from
# the ring clock edge, so that the clk copies of the ring registers take their reset values within
# four clk cycles of that edge. Both lines replace those of the slice's common constraints.
set_input_delay {*}$ring_reference -max 380 [get_ports ring_rst_n]
set_input_delay {*}$ring_reference -min 40 [get_ports ring_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
