# Partition placement timing

# Repair setup at the slow corner before the clock tree, then legalize the new cells.
# Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Join the new buffers to the supply nets
global_connect
