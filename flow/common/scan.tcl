# Scan chain stitching

# Scan flops, found by their scan enable and scan data pins
proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL" } {
      lappend found $inst
    }
  }
  return $found
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Split flops into equal horizontal bands, lowest first
proc split_in_bands {flops count} {
  set keyed [lmap inst $flops { list [lindex [flop_center $inst] 1] $inst }]
  set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr { $band * [llength $sorted] / $count }]
    set last [expr { ($band + 1) * [llength $sorted] / $count - 1 }]
    lappend bands [lrange $sorted $first $last]
  }
  return $bands
}

# Order flops west to east in columns, going up one column and down the next
proc snake_order {flops column_width} {
  set step [ord::microns_to_dbu $column_width]
  set keyed {}
  foreach inst $flops {
    lassign [flop_center $inst] x y
    set column [expr { $x / $step }]
    lappend keyed [list $column [expr { $column % 2 ? -$y : $y }] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $sorted { lindex $item 2 }]
}

proc name_matches {name patterns} {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Move a synchronizer's first stage off the end of a chain, where its scan output would
# leave the level straight from a flop that samples another clock
proc keep_off_end {flops patterns} {
  for {set index [expr { [llength $flops] - 1 }]} {$index >= 0} {incr index -1} {
    if { ![name_matches [[lindex $flops $index] getName] $patterns] } {
      return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
  }
  error "every flop of the chain is a synchronizer's first stage"
}

# Move a flop of another clock domain off the start of a chain, where its scan input would
# come straight from a port timed against the core clock, as a crossing in the functional mode
proc keep_off_start {flops patterns} {
  for {set index 0} {$index < [llength $flops]} {incr index} {
    if { ![name_matches [[lindex $flops $index] getName] $patterns] } {
      return [concat [list [lindex $flops $index]] [lreplace $flops $index $index]]
    }
  }
  error "every flop of the chain is in another clock domain"
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# Chain flops from a scan input port to a scan output port, every scan enable on one net
proc stitch_chain {flops scan_in scan_out scan_enable} {
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]
  set previous [port_net $scan_in]
  foreach inst $flops {
    foreach {pin net} [list SCD $previous SCE $enable_net] {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    set previous [output_net $inst Q]
  }

  # Move the output port off the constant that stood for the chain, and drop that constant
  set bterm [$block findBTerm $scan_out]
  set constant [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if { [llength [$constant getBTerms]] == 0 && [llength [$constant getITerms]] == 1 } {
    set driver [[lindex [$constant getITerms] 0] getInst]
    if { [string match *tie* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $constant
    }
  }
  puts [format "Chain %s to %s: %d flops, first %s, last %s" $scan_in $scan_out [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
