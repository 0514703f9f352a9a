# Top scan chains

source $::env(LEVEL_DIR)/setup.tcl

# Connect the supply pins of the port buffers that global placement added
global_connect

# One chain on each shift phase, chain 16+k on phase k, from its scan_in pin on the west
# edge through the top region to its scan_out pin on the east edge. Columns twice the
# mean flop spacing of the top region keep links short.
set region_width $::env(TOP_REGION_WIDTH)
set region_height [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dy]]
set spacing [expr { sqrt($region_width * $region_height / [llength [scan_flops]]) }]
for {set k 0} {$k < 4} {incr k} {
  set flops {}
  foreach inst [clock_sinks [phase_net $k]] {
    if { [$inst findITerm SCE] eq "NULL" } {
      error "[$inst getName] on phase $k is not a scan flop"
    }
    lappend flops $inst
  }
  set ordered [snake_order $flops [expr { 2 * $spacing }]]
  set ordered [keep_off_end $ordered {*.sync_stage1* *.rst_stage1*}]
  set chain [expr { 16 + $k }]
  stitch_chain $ordered "scan_in\[$chain\]" "scan_out\[$chain\]" scan_en
}

# Every scan flop must now be on a chain
foreach inst [scan_flops] {
  if { [[$inst findITerm SCE] getNet] ne [port_net scan_en] } {
    error "[$inst getName] is on no chain"
  }
}

# Put a buffer beside every output pin. Most chains leave on the east edge of a 12.6 mm strip:
# in run 024 the last repair buffer of scan_out[3] stood in the top region, 6.2 mm from its
# pin, and the port saw a 6.7 ns slew against the 1 ns limit.
buffer_output_pins [[ord::get_db] findMaster sg13g2_buf_4]
