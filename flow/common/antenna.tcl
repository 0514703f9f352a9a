# Antenna diodes

# Place a diode on a net at a point, snapped to the row grid, and connect it
proc add_diode {net x y name} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  [$diode findITerm A] connect $net
  set core [$block getCoreArea]
  set x [expr { [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width }]
  set y [expr { [$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height }]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $diode
}

# Guard each SRAM input on a net that spans more than span_um. The router counts the driver's
# diffusion even where only a higher metal joins it, and the strict check does not. An SRAM
# input gate of 0.2 um2 reaches the rule's ratio of 200 with about 200 um of minimum-width
# wire: in run 026 a partition bank's A_BIST_ADDR[6], on a net of 386 um shared by two banks,
# reached 241, and an output FIFO's A_BIST_DIN[9] at the top 207.
proc guard_sram_inputs {span_um prefix} {
  set block [ord::get_db_block]
  set span_limit [ord::microns_to_dbu $span_um]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "BLOCK" || ![string match RM_IHPSG13_* [$master getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        set other_box [$other getBBox]
        lappend xs [$other_box xMin] [$other_box xMax]
        lappend ys [$other_box yMin] [$other_box yMax]
      }
      set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
      if { $span <= $span_limit } {
        continue
      }
      set pin_box [$iterm getBBox]
      add_diode $net [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] \
        [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }] ${prefix}_$count
      incr count
    }
  }
  puts "SRAM input antenna diodes: $count"
}
