# Scan chain trace and netlist

# Read the placed database and write its netlist for simulation
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)
puts "trace_chains: wrote $::env(SCAN_NETLIST) from [$block getName]"

proc is_scan_flop {inst} {
  expr { [$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL" }
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] eq $direction } {
      lappend found $iterm
    }
  }
  return $found
}

# Scan loads of a net, followed through buffers and inverters. Each load is a list of kind
# (flop, block or port), object and inversion. Any other cell ends that branch, because
# functional logic shares the flops' outputs.
proc scan_loads {start inverted} {
  set loads {}
  set pending [list [list $start $inverted]]
  set seen {}
  while { [llength $pending] } {
    set pending [lassign $pending item]
    lassign $item net parity
    if { $net eq "NULL" || [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]] } {
        lappend loads [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [$mterm getName]
      if { [$master isBlock] } {
        if { [string match {scan_in\[*} $pin] } {
          lappend loads [list block $iterm $parity]
        }
        continue
      }
      if { $pin eq "SCD" && [is_scan_flop $inst] } {
        lappend loads [list flop $inst $parity]
        continue
      }
      switch -glob -- [$master getName] {
        sg13g2_buf_* -
        sg13g2_dlygate* {
          foreach output [signal_iterms $inst OUTPUT] {
            lappend pending [list [$output getNet] $parity]
          }
        }
        sg13g2_inv_* {
          foreach output [signal_iterms $inst OUTPUT] {
            lappend pending [list [$output getNet] [expr { !$parity }]]
          }
        }
      }
    }
  }
  return $loads
}

# Scan flops of this level
set scan_flops {}
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] } {
    dict set scan_flops [$inst getName] 0
  }
}

# Chain scan inputs in index order
set inputs {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    lappend inputs [list $index $bterm]
  }
}
set inputs [lsort -integer -index 0 $inputs]

set trace [open $::env(SCAN_TRACE) w]
set order [open $::env(SCAN_ORDER) w]
set problems 0

# Follow each chain from its input port to an output port
foreach item $inputs {
  lassign $item index bterm
  set net [$bterm getNet]
  set parity 0
  set count 0
  set first ""
  set last ""
  set through {}
  set end ""
  set broken ""
  while { $broken eq "" && $end eq "" } {
    set loads [scan_loads $net $parity]
    set after [expr { $last eq "" ? "scan_in\[$index\]" : $last }]
    if { [llength $loads] == 0 } {
      set broken "nothing takes the scan output of $after"
      break
    }
    if { [llength $loads] > 1 } {
      set broken "[llength $loads] scan loads ([lmap load $loads { lindex $load 0 }]) after $after"
      break
    }
    lassign [lindex $loads 0] kind object parity
    switch -- $kind {
      port {
        set end [$object getName]
      }
      block {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        regsub {scan_in} $pin scan_out exit_pin
        lappend through "[$inst getName]:$pin"
        puts $order "block $index $parity [$inst getName] $pin"
        set exit_iterm [$inst findITerm $exit_pin]
        if { $exit_iterm eq "NULL" } {
          set broken "[$inst getName] has no pin $exit_pin"
          break
        }
        set net [$exit_iterm getNet]
      }
      flop {
        set name [$object getName]
        if { [dict get $scan_flops $name] } {
          set broken "$name is reached twice"
          break
        }
        dict set scan_flops $name 1
        puts $order "flop $index $parity $name"
        incr count
        if { $first eq "" } {
          set first $name
        }
        set last $name
        set outputs [signal_iterms $object OUTPUT]
        if { [llength $outputs] != 1 } {
          set broken "$name has [llength $outputs] outputs"
          break
        }
        set net [[lindex $outputs 0] getNet]
      }
    }
  }
  if { $broken ne "" } {
    puts $trace "broken $index flops $count $broken"
    puts "trace_chains: chain $index is broken: $broken"
    incr problems
    continue
  }
  puts $trace "chain $index flops $count inverted $parity end $end through [join $through ,] first $first last $last"
  puts "trace_chains: scan_in\[$index\] to $end, $count flops[expr { [llength $through] ? " and [join $through ,]" : "" }]"
}

# Scan flops on no chain
set loose [dict keys [dict filter $scan_flops value 0]]
puts $trace "scan_flops [dict size $scan_flops] loose [llength $loose]"
foreach name [lrange $loose 0 19] {
  puts $trace "loose $name"
}
close $trace
close $order
puts "trace_chains: [dict size $scan_flops] scan flops, [llength $loose] on no chain, $problems broken chains"
