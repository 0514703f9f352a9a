# Macro placement and supply check

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set failures {}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_text {box} {
  return "([microns [$box xMin]] [microns [$box yMin]]) to ([microns [$box xMax]] [microns [$box yMax]])"
}

# Find the macros
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
puts "check_placed: [llength $macros] macros"
if { ![llength $macros] } {
  lappend failures "no macro found"
}

# Check each macro: fixed, inside the core, in an orientation its master allows, on the
# manufacturing grid and on the rows' site grid
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_origin [$row getOrigin]
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set orient [$inst getOrient]
  if { ![$inst isFixed] } {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "$name at [box_text $box] leaves the core [box_text $core]"
  }
  set allowed R0
  if { [$master getSymmetryX] } {
    lappend allowed MX
  }
  if { [$master getSymmetryY] } {
    lappend allowed MY
  }
  if { [$master getSymmetryX] && [$master getSymmetryY] } {
    lappend allowed R180
  }
  if { [$master getSymmetryR90] } {
    lappend allowed R90 R270 MXR90 MYR90
  }
  if { $orient ni $allowed } {
    lappend failures "$name is $orient, which [$master getName] does not allow ($allowed)"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend failures "$name at [box_text $box] is off the manufacturing grid"
  }
  if { ([$box xMin] - [lindex $row_origin 0]) % $site_width || ([$box yMin] - [lindex $row_origin 1]) % $row_height } {
    lappend failures "$name at [box_text $box] is off the site and row grid"
  }
  puts "check_placed: $name [$master getName] $orient [box_text $box] [$inst getPlacementStatus]"
}

# Check that no two macros overlap
foreach first $macros {
  foreach second $macros {
    if { [string compare [$first getName] [$second getName]] >= 0 } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend failures "[$first getName] overlaps [$second getName]"
    }
  }
}

# Check every supply pin of every instance is on a supply net of its own kind
set supply_pins 0
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $kind } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "check_placed: $supply_pins supply pins, [llength $unconnected] unconnected"
if { [llength $unconnected] } {
  lappend failures "[llength $unconnected] supply pins are not on a supply net, such as [lrange $unconnected 0 9]"
}

# Check each supply net has pins on the boundary and a grid whose shapes all join them
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    lappend failures "no supply net $name"
    continue
  }
  if { ![llength [$net getBTerms]] } {
    lappend failures "supply net $name has no pin"
  }

  # Judge the grid with the fixed instances only, since placed cells are not yet on rows
  if { [catch { check_power_grid -net $name -floorplanning } message] } {
    lappend failures "the grid of $name is not connected: $message"
  }

  # Keep the grid's vias that lie over a macro, with their two layers
  set vias {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if { ![$shape isVia] } {
        continue
      }
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getBlockVia]
      }
      foreach inst $macros {
        set box [$inst getBBox]
        if { [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] \
            && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax] } {
          lappend vias [list $inst [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          break
        }
      }
    }
  }

  # Check a via of the grid lands on every supply pin shape of every macro
  foreach inst $macros {
    set shapes 0
    set missed 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne $net } {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set layer [$layer getName]
        incr shapes
        set landed 0
        foreach via $vias {
          lassign $via owner bottom top x0 y0 x1 y1
          if { $owner eq $inst && $layer in [list $bottom $top] && $x0 < [$rect xMax] && $x1 > [$rect xMin] \
              && $y0 < [$rect yMax] && $y1 > [$rect yMin] } {
            set landed 1
            break
          }
        }
        if { !$landed } {
          incr missed
        }
      }
    }
    puts "check_placed: [$inst getName] $name: $shapes pin shapes, $missed without a via"
    if { !$shapes } {
      lappend failures "[$inst getName] has no pin on $name"
    } elseif { $missed } {
      lappend failures "$missed of the $shapes $name pin shapes of [$inst getName] have no via from the grid"
    }
  }
}

foreach failure $failures {
  puts "check_placed: FAIL, $failure"
}
if { [llength $failures] } {
  exit 1
}
puts "check_placed: pass"
