# Ring node bounds of the sign-off modes

# The ring node learns of a core reset through a synchronizer that rst_n sets asynchronously,
# and any pulse of the specified minimum length sets it. Bound that path to one ring_clk
# period, in place of the core period of crossings.sdc: the reset is asserted at any time, and
# its release reaches the ring domain only through the synchronizer.
set_max_delay -from [get_ports rst_n] -to [get_clocks ring_clk] -ignore_clock_latency 50.0

# The flow cuts rst_n, so only the sign-off modes that run ring_clk read this file.
