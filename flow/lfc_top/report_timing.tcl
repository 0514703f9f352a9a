# Placed timing of one mode at the slow corner

set mode $::env(TOP_MODE)
read_db $::env(TOP_DATABASE)
foreach library $::env(TOP_SLOW_LIBS) {
  read_liberty $library
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc constraints/lfc_top/$mode.sdc
estimate_parasitics -placement

# Constraint check, then the summary line that the make target prints
check_setup -verbose
set setup [expr { [sta::worst_slack_cmd max] * 1e9 }]
set total [expr { [sta::total_negative_slack_cmd max] * 1e9 }]
set hold [expr { [sta::worst_slack_cmd min] * 1e9 }]
puts [format "mode %-8s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns (slow corner, placed, ideal clocks)" \
  $mode $setup $total $hold]

# Worst paths, one for each endpoint
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 3
