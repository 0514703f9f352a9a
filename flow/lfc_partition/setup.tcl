# Partition setup

source $::env(COMMON_DIR)/placement.tcl
source $::env(COMMON_DIR)/scan.tcl
