# Top clock tree repair

# Read the constraints again with the tree built, so that port budgets count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold on the built tree, then legalize the new cells
repair_timing_helper
detailed_placement
