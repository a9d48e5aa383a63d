# slice exceptions in flat timing
# Each slice bounds its ring reset into clk by the port budget plus one clk period, counted from the ring_clk edge at the top. Timed flat, the top's bound of one clk period on every path from ring_clk to clk would take that path over, so the slice's own bound is kept for paths through each slice's ring_rst_n.
set_max_delay 4740 -ignore_clock_latency -from [get_clocks ring_clk] -through [get_pins {u_slice_*/ring_rst_n}] -to [get_clocks clk]
