# Partition clock tree repair

source $::env(LEVEL_DIR)/setup.tcl
source /opt/signoff/sdc.tcl

# Bank clock advance at the slow corner, and its floor at the fast one
set advance_low 0.80
set advance_high 1.00
set advance_target 0.90
set advance_fast_floor 0.35

# Return the clk arrival at a pin as {corner latency}, midway between early and late
proc clk_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise 1]
  if { ![dict exists $arrival clk] } {
    error "no clk arrival at $pin"
  }
  return [dict map {corner seconds} [dict get $arrival clk] { sta::time_sta_ui $seconds }]
}

# Collect the nets of the clk tree, from the port down through its buffers
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [[$block findBTerm clk] getNet]]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Return a net's driver pin name, or the port for the root net
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Return the box of a net's driver, the port for the root net
proc driver_box {net} {
  foreach driver [$net getITerms] {
    if { [$driver isOutputSignal] } {
      return [[$driver getInst] getBBox]
    }
  }
  return [[lindex [$net getBTerms] 0] getBBox]
}

# Return the Manhattan distance in microns from a net's driver to a pin
proc driver_distance {net iterm} {
  set box [$iterm getBBox]
  set box_driver [driver_box $net]
  set distance [expr { abs([$box xMin] - [$box_driver xMin]) + abs([$box yMin] - [$box_driver yMin]) }]
  return [ord::dbu_to_microns $distance]
}

# Tell whether a net of the tree reaches a register through buffers alone
proc reaches_registers {net} {
  set pending [list $net]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] } {
        return 1
      }
      if { [string match sg13g2_buf_* [$master getName]] } {
        set output [[$iterm getInst] findITerm X]
        if { [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return 0
}

proc sink_count {net} {
  return [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
}

# Hang a bank's clock pins on a tap through a buffer beside the tap's driver, and return the
# buffer. The buffer drives the long wire to the bank, so that the tap, which clocks a
# quarter of the registers, sees one pin and no wire.
proc attach_bank {bank tap index} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] bank_clock_buffer_$index]
  set net [odb::dbNet_create $block bank_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $net
  foreach name {A_CLK A_BIST_CLK} {
    [$bank findITerm $name] connect $net
  }
  set box [driver_box $tap]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  return $buffer
}

# Undo attach_bank
proc detach_bank {bank buffer} {
  set output_net [[$buffer findITerm X] getNet]
  foreach name {A_CLK A_BIST_CLK} {
    [$bank findITerm $name] disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give registers on trunk nets a leaf buffer of their own. The tree builder leaves a few
# registers on a net that also drives leaf buffers, hundreds of microns from its driver, and
# their clock pins then see 0.3 ns of slew at the slow corner against 0.09 ns on the leaves.
set trunk_slew_limit 0.15
set block [ord::get_db_block]
set moved 0
foreach net [clock_tree_nets] {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock] } {
      continue
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [sta::find_pin $pin] slew_max]
    if { $slew <= $trunk_slew_limit } {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] trunk_leaf_buffer_$moved]
    set leaf [odb::dbNet_create $block trunk_leaf_$moved]
    $leaf setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $iterm connect $leaf
    set box [[$iterm getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts [format "Gave %s on %s (slew %.3f ns) a leaf buffer" $pin [$net getName] $slew]
    incr moved
  }
}
estimate_parasitics -placement
puts "Leaf buffers added on trunk nets: $moved"

set register_mean [dict create]
foreach corner {slow fast} {
  dict set register_mean $corner [mean_clock_arrival clk $corner]
}
puts "Register clock latency: slow [format %.3f [dict get $register_mean slow]] fast [format %.3f [dict get $register_mean fast]] ns"

# Rank the taps by their arrival at the slow corner. Only taps of the register tree are
# used, because the delay chain that the tree builder puts ahead of the ring clock mux ran
# 0.3 ns later at global route than at placement, where the register tree ran earlier.
set taps {}
foreach net [clock_tree_nets] {
  if { [sink_count $net] >= 8 || ![reaches_registers $net] } {
    continue
  }
  set arrival [dict get [clk_arrival [driver_pin $net]] slow]
  lappend taps [list $arrival $net]
}

# Hang each bank on the tap that gives the advance nearest the target, counting the wire to
# it at 0.5 ps/um. The bank's buffer adds about a quarter nanosecond, so each try is timed
# and undone if it misses.
set index 0
foreach bank [macros_of $::env(BANK_MASTER)] {
  set wanted [expr { [dict get $register_mean slow] - $advance_target - 0.25 }]
  set pin [$bank findITerm A_CLK]
  set ranked {}
  foreach tap $taps {
    lassign $tap arrival net
    set distance [driver_distance $net $pin]
    lappend ranked [list [expr { abs($arrival - $wanted) + 0.0005 * $distance }] $net]
  }
  set ranked [lsort -real -index 0 $ranked]
  set placed 0
  foreach candidate [lrange $ranked 0 19] {
    set tap [lindex $candidate 1]
    if { [sink_count $tap] >= 8 } {
      continue
    }
    set buffer [attach_bank $bank $tap $index]
    set arrival [clk_arrival "[$bank getName]/A_CLK"]
    set advance_slow [expr { [dict get $register_mean slow] - [dict get $arrival slow] }]
    set advance_fast [expr { [dict get $register_mean fast] - [dict get $arrival fast] }]
    puts [format "Try %s on %s: advance slow %.3f fast %.3f ns" [$bank getName] [$tap getName] $advance_slow $advance_fast]
    if { $advance_slow >= $advance_low && $advance_slow <= $advance_high && $advance_fast >= $advance_fast_floor } {
      set placed 1
      break
    }
    detach_bank $bank $buffer
  }
  if { !$placed } {
    error "no tap gives [$bank getName] an advance of $advance_low to $advance_high ns"
  }
  incr index
}

# Read the constraints again with the tree built, so that port budgets count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold on the built tree, then legalize the new cells
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Report the advance of every bank
foreach corner {slow fast} {
  dict set register_mean $corner [mean_clock_arrival clk $corner]
}
foreach bank [macros_of $::env(BANK_MASTER)] {
  foreach name {A_CLK A_BIST_CLK} {
    set arrival [clk_arrival "[$bank getName]/$name"]
    puts [format "Bank clock advance %s/%s: slow %.3f fast %.3f ns" [$bank getName] $name \
      [expr { [dict get $register_mean slow] - [dict get $arrival slow] }] \
      [expr { [dict get $register_mean fast] - [dict get $arrival fast] }]]
  }
}

# Report slack at both corners and the share of hold buffers
foreach corner {slow fast} {
  puts [format "Worst slack at %s: setup %.3f hold %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
set hold_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  set cell_area [expr { $cell_area + $area }]
  if { [string match hold* [$inst getName]] } {
    set hold_area [expr { $hold_area + $area }]
  }
}
puts [format "Hold buffers: %.0f of %.0f um2 of cells (%.2f%%)" $hold_area $cell_area [expr { 100.0 * $hold_area / $cell_area }]]
