# SRAM keep-outs and pins

source $::env(LEVEL_DIR)/setup.tcl

# Keep cells off the SRAMs' edges. This comes after the flow's macro placer, which
# counts a blockage over a fixed macro on top of the macro itself.
foreach master [list $::env(COSINE_MASTER) $::env(FIFO_MASTER)] {
  foreach sram [macros_of $master] {
    keep_out $sram $::env(SRAM_HALO) $::env(SRAM_PIN_HALO)
  }
}

# Place the pins once the partitions, whose pins they line up with, are placed
source $::env(LEVEL_DIR)/pins.tcl
