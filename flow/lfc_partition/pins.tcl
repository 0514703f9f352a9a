# Partition pins

set die [[ord::get_db_block] getDieArea]
set middle_x [expr { [ord::dbu_to_microns [expr { ([$die xMin] + [$die xMax]) / 2 }]] }]
set middle_y [expr { [ord::dbu_to_microns [expr { ([$die yMin] + [$die yMax]) / 2 }]] }]

# Pixel stream from the receive front end below, eight tracks apart so that the pin rows
# leave room for the wires that fan out from them
place_pin_row [ports_by_name {pix_valid pix_ready pix_first pix_data*}] south $middle_x 3.84 Metal2

# North edge, west to east: BIST, motion, clock and controls, then the coded stream
set north [concat \
  [ports_by_name {mbist_*}] \
  [ports_by_name {mot_*}] \
  [ports_by_name {rst_n part_id* test_mode}] \
  clk \
  [ports_by_name {scan_en}] \
  [ports_by_name {code_*}]]
place_pin_row $north north $middle_x 3.84 Metal2

# Ring and chains on the short edges, in the mouth of the bank channel
place_pin_row [ports_by_name {ring_clk ring_rst_n ring_in_*}] west [expr { $middle_y + 12.6 }] 1.68 Metal3
place_pin_row [ports_by_name {scan_in*}] west [expr { $middle_y - 12.6 }] 1.68 Metal3
place_pin_row [ports_by_name {ring_out_*}] east [expr { $middle_y + 12.6 }] 1.68 Metal3
place_pin_row [ports_by_name {scan_out*}] east [expr { $middle_y - 12.6 }] 1.68 Metal3
