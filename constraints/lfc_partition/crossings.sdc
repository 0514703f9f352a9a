# Ring and core clock crossings

# Bound each crossing to one core period. Single bits pass two-flop synchronizers, and
# multi-bit values a four-phase handshake that holds them for several cycles of the
# slower clock, so a core period is well inside the time that they have.
set_max_delay -from [get_clocks ring_clk] -to [get_clocks clk] -ignore_clock_latency 9.708
set_max_delay -from [get_clocks clk] -to [get_clocks ring_clk] -ignore_clock_latency 9.708

# Leave out hold across the crossings, where the synchronizers sample asynchronously
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The partition number is tied at the top and never changes, and it feeds registers of both
# clocks (part_id_q on clk, the ring node's node_id_q on ring_clk). It has no clock of its own,
# so it is bounded like an asynchronous input: one core period to any register, no hold.
set_max_delay -from [get_ports {part_id[*]}] -ignore_clock_latency 9.708
set_false_path -hold -from [get_ports {part_id[*]}]
