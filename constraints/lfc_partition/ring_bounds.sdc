# Ring node bounds of the sign-off modes

# The ring node learns of a core reset through a synchronizer that rst_n sets asynchronously,
# and any pulse of the specified minimum length sets it. Bound that path to one ring_clk
# period, in place of the core period of crossings.sdc: the reset is asserted at any time, and
# its release reaches the ring domain only through the synchronizer.
set_max_delay -from [get_ports rst_n] -to [get_clocks ring_clk] -ignore_clock_latency 50.0

# The scan inputs reach the ring flops' scan data pins only while shifting, when test_mode puts
# those flops on clk. With ring_clk running, scan_en is low and the tester holds scan_in at 0,
# so bound these paths to one shift period rather than one core period.
set_max_delay -from [get_ports {scan_in[*]}] -to [get_clocks ring_clk] -ignore_clock_latency 38.832

# The flow cuts rst_n and times the scan inputs on clk, so only the sign-off modes that run
# ring_clk read this file.
