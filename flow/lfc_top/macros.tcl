# Partition and SRAM placement

source $::env(LEVEL_DIR)/setup.tcl

set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Put the partitions west to east in number order, all R0, above the pixel channel.
# The top's region lies between partitions 1 and 2.
lassign [macros_of lfc_partition] part0 part1 part2 part3
set part_width [ord::dbu_to_microns [[$part0 getMaster] getWidth]]
set channel $::env(PARTITION_CHANNEL)
set part_y [expr { $die_bottom + $::env(SOUTH_CHANNEL) }]
set region_west [expr { $die_left + $channel + 2 * $part_width + $channel }]
set region_east [expr { $region_west + $::env(TOP_REGION_WIDTH) }]
place_on_grid $part0 [expr { $die_left + $channel }] $part_y R0
place_on_grid $part1 [expr { $die_left + 2 * $channel + $part_width }] $part_y R0
place_on_grid $part2 $region_east $part_y R0
place_on_grid $part3 [expr { $region_east + $part_width + $channel }] $part_y R0

# Put the SRAMs along the south edge of the top region, so that the logic and the
# partition links share its north half. Pin channels separate them from the partitions.
set pin_channel $::env(SRAM_PIN_CHANNEL)

# Cosine table at the west side, mirrored so that its pins face the logic above
set cosine [lindex [macros_of $::env(COSINE_MASTER)] 0]
place_on_grid $cosine [expr { $region_west + $pin_channel }] $core_bottom MX

# Output buffer pair at the east side, stacked, the lower one mirrored, so that both
# rows of pins face the channel between them
lassign [macros_of $::env(FIFO_MASTER)] fifo_high fifo_low
set fifo_width [ord::dbu_to_microns [[$fifo_low getMaster] getWidth]]
set fifo_height [ord::dbu_to_microns [[$fifo_low getMaster] getHeight]]
set fifo_x [expr { $region_east - $pin_channel - $fifo_width }]
place_on_grid $fifo_low $fifo_x $core_bottom MX

# The upper one stands one row (3.78 um) higher than the pin channel needs. At the lower
# place its pin edge lay at y = 302.40 um, on a boundary of the global-routing cells (7.2 um),
# and the detailed router stopped twice with DRT-1231 at one of its pins in the second repair
# round on the routed database (runs 016 and 018): a worker there gives a pin only the access
# points inside its own box.
set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
place_on_grid $fifo_high $fifo_x [expr { $core_bottom + $fifo_height + $pin_channel + $row_height }] R0
