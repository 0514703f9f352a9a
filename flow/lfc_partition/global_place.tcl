# Partition global placement

# Join the port buffers that placement added to the supply nets
global_connect

# Stitch the scan chains by the flops' places
source $::env(LEVEL_DIR)/scan.tcl
