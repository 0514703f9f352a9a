# Constraint check of one mode

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(CHECK_DATABASE)] [file tail $::env(CHECK_DATABASE_SDC)]
