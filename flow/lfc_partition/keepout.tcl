# Bank keep-outs

source $::env(LEVEL_DIR)/setup.tcl

# Keep cells off the banks' edges. This comes after the flow's macro placer, which
# counts a blockage over a fixed macro on top of the macro itself.
foreach bank [macros_of $::env(BANK_MASTER)] {
  keep_out $bank $::env(BANK_HALO) $::env(BANK_PIN_HALO)
}

# Keep logic out of the middle of the east bank channel. With the packer and write-back
# logic placed there, global routing overflowed at the channel mouth, where every bank net
# of banks 2 and 3 must pass. Bands along both pin rows stay open for the bank registers.
lassign [macros_of $::env(BANK_MASTER)] bank0 bank1 bank2 bank3
set lower [$bank3 getBBox]
set upper [$bank2 getBBox]
set band [microns [expr { $::env(BANK_PIN_HALO) + $::env(BANK_REGISTER_BAND) }]]
set channel_block [odb::dbBlockage_create [ord::get_db_block] \
  [expr { [$upper xMin] - [microns $::env(BANK_HALO)] }] [expr { [$lower yMax] + $band }] \
  [[[ord::get_db_block] getCoreArea] xMax] [expr { [$upper yMin] - $band }]]
set box [$channel_block getBBox]
puts [format "East channel blockage: %.2f %.2f %.2f %.2f" [ord::dbu_to_microns [$box xMin]] \
  [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
