# Pin, macro and keep-out placement

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

# Ports that match the patterns, in bus order
proc ports_by_name {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if { ![llength $names] } {
    error "no port matches $patterns"
  }
  return [lsort -dictionary -unique $names]
}

# Place pins side by side on one die edge, centred on a position along it
proc place_pin_row {names edge center pitch layer} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]

  # Make each pin a little wider than the layer's minimum and long enough for its minimum area
  set pin_size [list [expr { 2 * $width }] 1.0]
  if { $edge in {west east} } {
    set pin_size [lreverse $pin_size]
  }

  set along [expr { $center - $pitch * ([llength $names] - 1) / 2.0 }]
  foreach name $names {
    switch $edge {
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $pin_size \
      -force_to_die_boundary
    set along [expr { $along + $pitch }]
  }
}

# Macros of one master, found by query
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend found $inst
    }
  }
  if { ![llength $found] } {
    error "no instance of $master"
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Place a macro with its lower left corner on the site and row grid of the core
proc place_on_grid {inst x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  set row [lindex [[ord::get_db_block] getRows] 0]
  set site [$row getSite]
  set step_x [$site getWidth]
  set step_y [$site getHeight]
  set snapped_x [expr { [$core xMin] + ([microns $x] - [$core xMin]) / $step_x * $step_x }]
  set snapped_y [expr { [$core yMin] + ([microns $y] - [$core yMin]) / $step_y * $step_y }]
  $inst setOrient $orient
  $inst setLocation $snapped_x $snapped_y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Placed %s (%s) %s at %.2f %.2f to %.2f %.2f" [$inst getName] \
    [[$inst getMaster] getName] $orient [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns [$box yMax]]]
}

# Block standard cells around a macro. Sides on the core edge get none, the pin side
# (bottom edge of the master, so top when mirrored in x) gets its own width.
proc keep_out {inst halo pin_halo} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  set pin_side [expr { [$inst getOrient] in {MX R180} ? "top" : "bottom" }]
  foreach side {left bottom right top} edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      limit [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    if { abs($edge - $limit) < [microns 1.0] } {
      set width($side) 0
    } elseif { $side eq $pin_side } {
      set width($side) [microns $pin_halo]
    } else {
      set width($side) [microns $halo]
    }
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr { max([$box xMin] - $width(left), [$core xMin]) }] \
    [expr { max([$box yMin] - $width(bottom), [$core yMin]) }] \
    [expr { min([$box xMax] + $width(right), [$core xMax]) }] \
    [expr { min([$box yMax] + $width(top), [$core yMax]) }]]
  return $blockage
}

# Drive each output pin from a buffer beside it. The flow's repair buffers no wire that ends
# on an output port, so a long wire there kept its slew. With a cell at the pin, the wire
# ends on a cell input, which the repair buffers like any other. The port buffer that the
# flow added before global placement is moved to the pin, and a port that a scan chain meets
# directly gets a new buffer of the given master.
proc buffer_output_pins {buffer_master} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set moved 0
  set added 0
  foreach bterm [lsort -command compare_names [$block getBTerms]] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set drivers [$net getITerms]
    set driver [lindex $drivers 0]
    if { [llength $drivers] == 1 && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      set buffer [$driver getInst]
      incr moved
    } else {
      # The port keeps its net, whose name may be the port's own: a new net takes the cells
      # that were on it, and the buffer joins the two
      set name port_buffer_$added
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set inner_net [odb::dbNet_create $block ${name}_in]
      $inner_net setSigType SIGNAL
      foreach iterm $drivers {
        $iterm disconnect
        $iterm connect $inner_net
      }
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm X] connect $net
      incr added
    }

    # On the site and row nearest the pin, inside the core; the detailed placer moves it to
    # the nearest free site
    set master [$buffer getMaster]
    set pin_box [$bterm getBBox]
    set x [expr { min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]),
                      [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]),
                      [$core yMax] - $row_height) }]
    $buffer setLocation [expr { [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width }] \
      [expr { [$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height }]
    $buffer setPlacementStatus PLACED
  }
  global_connect
  puts "Output pins: $moved port buffers moved beside their pins, $added added"
}
