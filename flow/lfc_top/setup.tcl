# Top setup

source $::env(COMMON_DIR)/placement.tcl
source $::env(COMMON_DIR)/scan.tcl

proc is_register {inst} {
  return [expr { [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" }]
}

# Registers clocked from a net, traced through buffers, inverters and clock muxes.
# Macros and partitions end the trace.
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] } {
    set pending [lassign $pending current]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] getType] eq "BLOCK" } {
        continue
      }
      if { [is_register $inst] } {
        if { [[$iterm getMTerm] getName] eq "CLK" } {
          lappend sinks $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  # Sort by name, not by handle: a handle spells the object's address, which differs from
  # one process to the next, and the swap and stitch order would follow it
  set by_name {}
  foreach inst $sinks {
    dict set by_name [$inst getName] $inst
  }
  return [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]
}

# Shift phase k, found as the net on partition k's clock pin
proc phase_net {k} {
  set part [[ord::get_db_block] findInst "u_part$k"]
  if { $part eq "NULL" } {
    error "no partition u_part$k"
  }
  return [[$part findITerm clk] getNet]
}
