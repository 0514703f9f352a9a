# Supply taps

# Each rail is fed at three taps on each long edge, at 1/6, 1/2 and 5/6 of the length.
# The outer TopMetal2 strap on an edge takes its own rail's taps directly. The other
# rail reaches the edge through a gap cut in the outer strap, by a tab from its own
# strap next to it.
set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set tab_width [ord::microns_to_dbu 20.0]
set tab_offset [ord::microns_to_dbu 30.0]
set gap_margin [ord::microns_to_dbu 10.0]

# Full-length TopMetal2 straps of both rails, lowest first
proc edge_straps {block layer} {
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [[$block getDieArea] dx] / 2 } {
          lappend straps [list [$box yMin] $name $box]
        }
      }
    }
  }
  return [lsort -integer -index 0 $straps]
}

proc via_top_layer {box} {
  if { [$box getTechVia] ne "NULL" } {
    return [[$box getTechVia] getTopLayer]
  }
  return [[$box getBlockVia] getTopLayer]
}

# Supply ports, one pin shape for each tap
foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
}

set straps [edge_straps $block $layer]
foreach edge {south north} {
  if { $edge eq "south" } {
    lassign [lindex $straps 0] - outer_name outer
    set inner_index 1
    set step 1
  } else {
    lassign [lindex $straps end] - outer_name outer
    set inner_index [expr { [llength $straps] - 2 }]
    set step -1
  }
  while { [lindex $straps $inner_index 1] eq $outer_name } {
    incr inner_index $step
  }
  lassign [lindex $straps $inner_index] - inner_name inner
  set inner_bottom [$inner yMin]
  set inner_top [$inner yMax]

  # Cut the gaps in the outer strap, with the TopMetal1 vias that stood in them
  set gaps {}
  foreach fraction {1 3 5} {
    set tap_x [expr { [$die xMin] + [$die dx] * $fraction / 6 }]
    lappend gaps [list [expr { $tap_x - $tab_offset - $tab_width / 2 - $gap_margin }] \
      [expr { $tap_x - $tab_offset + $tab_width / 2 + $gap_margin }] $tap_x]
  }
  set swire [$outer getSWire]
  set left [$outer xMin]
  set right [$outer xMax]
  set bottom [$outer yMin]
  set top [$outer yMax]
  set shape [$outer getWireShapeType]
  foreach box [$swire getWires] {
    if { [$box isVia] && [via_top_layer $box] eq $layer && [$box yMin] < $top && [$box yMax] > $bottom } {
      foreach gap $gaps {
        if { [$box xMax] > [lindex $gap 0] && [$box xMin] < [lindex $gap 1] } {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
  odb::dbSBox_destroy $outer
  set start $left
  foreach gap $gaps {
    odb::dbSBox_create $swire $layer $start $bottom [lindex $gap 0] $top $shape
    set start [lindex $gap 1]
  }
  odb::dbSBox_create $swire $layer $start $bottom $right $top $shape

  # Draw each tab from its strap to the die edge and make it a pin
  foreach gap $gaps {
    set tap_x [lindex $gap 2]
    foreach name [list $inner_name $outer_name] reach [list $inner_top $top] depth [list $inner_bottom $bottom] \
        center [list [expr { $tap_x - $tab_offset }] [expr { $tap_x + $tab_offset }]] {
      set x1 [expr { $center - $tab_width / 2 }]
      set x2 [expr { $center + $tab_width / 2 }]
      if { $edge eq "south" } {
        set y1 [$die yMin]
        set y2 $reach
      } else {
        set y1 $depth
        set y2 [$die yMax]
      }
      set net [$block findNet $name]
      odb::dbSBox_create [lindex [$net getSWires] 0] $layer $x1 $y1 $x2 $y2 STRIPE
      set pin [odb::dbBPin_create [$block findBTerm $name]]
      odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
      $pin setPlacementStatus FIRM
      puts [format "Tap %s on the %s edge at %.1f um" $name $edge [ord::dbu_to_microns $center]]
    }
  }
}
