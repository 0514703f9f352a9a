# Bank input antenna diodes

source $::env(COMMON_DIR)/antenna.tcl

# Guard the banks' inputs on long nets, then connect the diodes' supplies and legalize them
# among the placed cells
guard_sram_inputs 50 bank_antenna
global_connect
detailed_placement
check_placement -verbose
