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

# Drive each scan output port from a buffer beside its pin. The flow's repair buffers no
# wire that ends on an output port, and most chains leave on the east edge of a 12.6 mm
# strip: in run 024 the last repair buffer of scan_out[3] stood in the top region, 6.2 mm
# from its pin, and the port saw a 6.7 ns slew against the 1 ns limit. With a cell at the
# pin, the long wire ends on a cell input, which the repair buffers like any other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set row_height [ord::microns_to_dbu 3.78]
set site_width [ord::microns_to_dbu 0.48]
for {set chain 0} {$chain < 20} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set name scan_out_buffer_$chain
  set buffer [odb::dbInst_create $block $port_buffer_master $name]

  # The port keeps its net, whose name may be the port's own: a new net takes the cells
  # that were on it, and the buffer joins the two
  set inner_net [odb::dbNet_create $block ${name}_in]
  $inner_net setSigType SIGNAL
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm X] connect $net

  # On the row that holds the pin, flush with the core's east edge; the detailed placer
  # moves it to the nearest free site
  set y [expr { max([$core yMin], min([$core yMax] - $row_height,
    [$core yMin] + (([$pin_box yMin] - [$core yMin]) / $row_height) * $row_height)) }]
  set x [expr { [$core xMin] + (([$core xMax] - [$port_buffer_master getWidth] - [$core xMin]) / $site_width) * $site_width }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
puts "Scan outputs: 20 port buffers placed beside their pins"
