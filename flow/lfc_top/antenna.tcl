# Partition pin antenna diodes

# The partition's abstract carries no antenna areas, so the router's check cannot see the gate
# inside a partition that a top wire reaches, nor the partition's output driver behind a top
# gate. Put a diode beside each partition input pin, clock pins included, and beside each top
# gate input that a partition drives, before the wires are laid. Run 026 left the clock pins
# out, and partition 3's ring clock mux input reached a ratio of 510 on the top's ring_clk.
source $::env(COMMON_DIR)/antenna.tcl
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Collect the signal pins of every partition instance
set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "lfc_partition" } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }

    # Guard an input pin right outside the partition edge that it sits on
    if { [$iterm isInputSignal] } {
      set pin_box [$iterm getBBox]
      set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
      set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
      if { $y >= [$box yMax] - $row_height } {
        set y [expr { [$box yMax] + $row_height }]
      } elseif { $y <= [$box yMin] + $row_height } {
        set y [expr { [$box yMin] - 2 * $row_height }]
      } elseif { $x <= [$box xMin] + $row_height } {
        set x [expr { [$box xMin] - 4 * $site_width }]
      } else {
        set x [expr { [$box xMax] + $site_width }]
      }
      add_diode $net $x $y partition_antenna_$count
      incr count
      continue
    }

    # Guard each top gate that a partition output drives
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if { ![$load isInputSignal] || [[$load_inst getMaster] getType] ne "CORE" } {
        continue
      }
      set location [$load_inst getLocation]
      add_diode $net [lindex $location 0] [lindex $location 1] partition_antenna_$count
      incr count
    }
  }
}
puts "Partition antenna diodes: $count"

# Guard the top SRAMs' inputs on long nets
guard_sram_inputs 50 sram_antenna

# Connect their supplies and legalize them among the placed cells
global_connect
detailed_placement
check_placement -verbose
