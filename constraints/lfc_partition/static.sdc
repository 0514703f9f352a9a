# Partition number

# The partition number is tied at the top and never changes, so only the tie cell's wire lies
# outside, for which 1 ns is ample. crossings.sdc bounds its paths into the ring node.
set_input_delay {*}$core_edge -max 1.0 [get_ports {part_id[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {part_id[*]}]
