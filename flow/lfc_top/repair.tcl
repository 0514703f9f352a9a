# Top setup repair after placement

# Repair setup once the links are buffered. Synthesis leaves the merger's wide selects on
# chains of small fanout buffers, which the placed timing does not forgive. Hold waits for
# the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_gate_cloning
report_worst_slack -max -digits 3

# Connect the supply pins of every cell added since the grid was built
global_connect
