# Netlist of a database

read_db $::env(GATE_DATABASE)
set block [ord::get_db_block]

# Leave out cells with no signal pins, such as fill and decap
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(GATE_NETLIST)
puts "write_netlist: [$block getName] from $::env(GATE_DATABASE), [llength [$block getInsts]] instances, [llength $physical_only] physical-only masters left out"
