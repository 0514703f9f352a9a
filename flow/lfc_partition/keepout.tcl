# Bank keep-outs

source $::env(LEVEL_DIR)/setup.tcl

# Keep cells off the banks' edges. This comes after the flow's macro placer, which
# counts a blockage over a fixed macro on top of the macro itself.
foreach bank [macros_of $::env(BANK_MASTER)] {
  keep_out $bank $::env(BANK_HALO) $::env(BANK_PIN_HALO)
}
