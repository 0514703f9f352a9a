# Partition pictures: the placed layout and its global route guides

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IMAGE_SOURCE).odb $::env(IMAGE_SOURCE).sdc
write_def $::env(REPORTS_DIR)/$::env(IMAGE_SOURCE).def

# Route globally in this session only, to see where the wires crowd
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose
write_guides $::env(REPORTS_DIR)/$::env(IMAGE_SOURCE).guide
