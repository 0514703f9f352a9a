# Hand-off constraints of one mode

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the mode on the built tree, so that port budgets resolve against the registers' mean
# clock arrival, and write it out as plain SDC
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
file mkdir [file dirname $::env(HANDOFF_SDC)]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "Wrote $::env(HANDOFF_SDC)"
