# Top scan flops

source $::env(LEVEL_DIR)/setup.tcl

# Swap a register for its scan twin, keeping its name and connections
proc swap_for_scan {inst} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set twin_name [regsub {^sg13g2_} [[$inst getMaster] getName] sg13g2_s]
  set twin [[ord::get_db] findMaster $twin_name]
  if { $twin eq "NULL" } {
    error "$name: no scan twin $twin_name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set swapped [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$swapped findITerm $pin] connect $net
  }
}

# Swap the registers on the four shift phases only. The phase generator runs on clk and
# the TAP on jtag_tck, and neither is scanned.
for {set k 0} {$k < 4} {incr k} {
  set registers [clock_sinks [phase_net $k]]
  foreach inst $registers {
    swap_for_scan $inst
  }
  puts [format "Phase %d: %d registers swapped for scan flops" $k [llength $registers]]
}
