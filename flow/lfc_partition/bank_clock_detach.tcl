# Bank clock pins off the tree

source $::env(LEVEL_DIR)/setup.tcl

# Take the bank clock pins off clk before the tree is built. The tree builder would
# otherwise balance them with the registers, and they must be clocked early.
foreach bank [macros_of $::env(BANK_MASTER)] {
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$bank findITerm $pin]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      error "[$bank getName]/$pin has no net"
    }
    puts "Detach [$bank getName]/$pin from [$net getName]"
    $iterm disconnect
  }
}
