# Bank placement

source $::env(LEVEL_DIR)/setup.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Put banks 0 and 1 at the west end and 2 and 3 at the east end, the upper bank of each
# pair in R0 and the lower one mirrored, so that both rows of pins face the channel
lassign [macros_of $::env(BANK_MASTER)] bank0 bank1 bank2 bank3
set master [$bank0 getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set east_x [expr { $core_right - $width }]
set upper_y [expr { $core_top - $height }]
place_on_grid $bank0 $core_left $upper_y R0
place_on_grid $bank1 $core_left $core_bottom MX
place_on_grid $bank2 $east_x $upper_y R0
place_on_grid $bank3 $east_x $core_bottom MX
