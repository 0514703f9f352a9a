# Partition floorplan

source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/pins.tcl

# Swap every flop for its scan twin now: scan_replace fails once the power grid is built
scan_replace
