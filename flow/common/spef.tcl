# Extracted parasitics at a sign-off corner
#
# The kit's extraction rules are nominal only, so sign-off takes the max and min RC corners as
# the nominal capacitance times 1.12 and 0.88. A copy of the nominal SPEF with its C_UNIT
# scaled gives the same figures to the flow's own timing.

# The capacitance scale of a corner
proc corner_capacitance_scale {corner} {
  return [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
}

# Copy the SPEF nominal to scaled with every capacitance times scale
proc write_scaled_spef {nominal scaled scale} {
  set in [open $nominal r]
  set out [open $scaled w]
  fconfigure $in -translation binary
  fconfigure $out -translation binary
  set unit_found 0
  while { [gets $in line] >= 0 } {
    if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit] } {
      puts $out [format "*C_UNIT %g %s" [expr { $value * $scale }] $unit]
      set unit_found 1
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if { !$unit_found } {
    file delete $scaled
    error "no *C_UNIT line in $nominal"
  }
  puts "Wrote $scaled (capacitance times $scale)"
}
