# Top pins

set die [[ord::get_db_block] getDieArea]
set middle_x [ord::dbu_to_microns [expr { ([$die xMin] + [$die xMax]) / 2 }]]
set part0 [[ord::get_db_block] findInst u_part0]
set part3 [[ord::get_db_block] findInst u_part3]
set part_box [$part0 getBBox]
set south_channel_y [ord::dbu_to_microns [expr { ([$die yMin] + [$part_box yMin]) / 2 }]]
set north_channel_y [ord::dbu_to_microns [expr { ([$part_box yMax] + [$die yMax]) / 2 }]]

# Centre and pitch of a partition's pins, along the edge that they lie on
proc pin_span {inst patterns edge} {
  set positions {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set box [$iterm getBBox]
        if { $edge in {north south} } {
          lappend positions [expr { ([$box xMin] + [$box xMax]) / 2 }]
        } else {
          lappend positions [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
      }
    }
  }
  if { [llength $positions] < 2 } {
    error "[$inst getName] has no pin row for $patterns"
  }
  set positions [lsort -integer $positions]
  set first [lindex $positions 0]
  set last [lindex $positions end]
  set center [ord::dbu_to_microns [expr { ($first + $last) / 2 }]]
  set pitch [ord::dbu_to_microns [expr { ($last - $first) / ([llength $positions] - 1) }]]
  return [list $center $pitch]
}

# Pixel streams straight below each partition's pixel pins, at their pitch
for {set k 0} {$k < 4} {incr k} {
  set part [[ord::get_db_block] findInst "u_part$k"]
  lassign [pin_span $part {pix_*} south] center pitch
  place_pin_row [ports_by_name "pix${k}_valid pix${k}_ready pix${k}_first pix${k}_data*"] south $center $pitch Metal2
}

# North edge at the middle, west to east: motion words, JTAG, clock, reset and the scan
# phase, which is a core clock output, then the coded stream
set north [concat \
  [ports_by_name {motion_*}] \
  [ports_by_name {jtag_*}] \
  clk rst_n \
  [ports_by_name {scan_phase*}] \
  [ports_by_name {coded_*}]]
place_pin_row $north north $middle_x 1.92 Metal2

# Ring in and partition 0's chains level with partition 0's own pins
lassign [pin_span $part0 {ring_clk ring_rst_n ring_in_*} west] center pitch
place_pin_row [ports_by_name {ring_clk ring_rst_n ring_in_*}] west $center $pitch Metal3
lassign [pin_span $part0 {scan_in*} west] center pitch
place_pin_row [ports_by_name {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}] west $center $pitch Metal3

# Ring out and partition 3's chains level with partition 3's own pins
lassign [pin_span $part3 {ring_out_*} east] center pitch
place_pin_row [ports_by_name {ring_out_*}] east $center $pitch Metal3
lassign [pin_span $part3 {scan_out*} east] center pitch
place_pin_row [ports_by_name {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}] east $center $pitch Metal3

# The other chains at the mouth of the pixel channel, which they follow along the strip,
# and the test controls at the mouth of the link channel
set west {}
set east {}
for {set chain 0} {$chain < 20} {incr chain} {
  if { $chain >= 4 } {
    lappend west "scan_in\[$chain\]"
  }
  if { $chain < 12 || $chain >= 16 } {
    lappend east "scan_out\[$chain\]"
  }
}
place_pin_row $west west [expr { $south_channel_y + 16.8 }] 1.68 Metal3
place_pin_row $east east [expr { $south_channel_y + 16.8 }] 1.68 Metal3
place_pin_row [ports_by_name {test_mode scan_en}] west $north_channel_y 1.68 Metal3
