# Partition scan chains

source $::env(LEVEL_DIR)/setup.tcl

# Four chains, one for each quarter of the height, each running west to east from its
# scan_in pin to its scan_out pin. Columns twice the mean flop spacing keep links short.
set flops [scan_flops]
set core [[ord::get_db_block] getCoreArea]
set spacing [expr { sqrt([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] / [llength $flops]) }]
set chain 0
foreach band [split_in_bands $flops 4] {
  set ordered [snake_order $band [expr { 2 * $spacing }]]
  set ordered [keep_off_end $ordered {*.sync_stage1* *.rst_stage1*}]
  set ordered [keep_off_start $ordered {u_ring_node.* u_ring_reset.*}]
  stitch_chain $ordered "scan_in\[$chain\]" "scan_out\[$chain\]" scan_en
  incr chain
}
