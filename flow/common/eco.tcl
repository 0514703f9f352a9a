# Routed database repair

# Extract the routed wires in a session of its own, since extraction drops the router's
# patches, which the incremental route below then cannot read
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] eco_extract.tcl] >@ stdout 2>@ stderr

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the constraints on the built tree, as the clock tree stage did. The stage's own SDC is
# not read first, because OpenSTA crashes once an input delay with a reference pin is replaced.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Keep sg13g2_buf_1 out of the repair at both levels. A net that the repair splits has no
# extracted parasitics and is sized from wire-load models, which put a buf_1 on 2 mm of a BIST
# enable net at the top. Routed, it drove 357 fF at the slow corner against its 300 fF limit
# (run 023).
set_dont_use [get_lib_cells */sg13g2_buf_1]
puts "ECO: sg13g2_buf_1 left out of the repair"

# Add the level's own repair constraints
if { [file exists $::env(LEVEL_DIR)/eco_constraints.tcl] } {
  source $::env(LEVEL_DIR)/eco_constraints.tcl
}

# Time the routed wires as extracted beforehand, at each corner's RC as sign-off takes it: the
# nominal capacitance times 1.12 at the slow corner and 0.88 at the fast one. Run 027's top
# timed both corners on the nominal wires and missed sign-off's fast hold by 0.04 ns. The
# resizer takes the parasitics of the nets that it leaves alone from the SPEF.
source [file join [file dirname [info script]] spef.tcl]
foreach corner {slow fast} {
  set spef $::env(RESULTS_DIR)/6_eco_$corner.spef
  write_scaled_spef $::env(RESULTS_DIR)/6_eco.spef $spef [corner_capacitance_scale $corner]
  read_spef -corner $corner $spef
}
foreach corner {slow fast} {
  puts [format "ECO before: %s setup %.3f ns hold %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -violators

# Note every cell's master and place, to find what the repair touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(FILL_CELLS) } {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Buffer every signal port that meets logic directly, as sign-off wants a buffer at each port
# that switches, and every long net that an SRAM output drives, because the SRAMs' output
# capacitance limits leave no room for the slow corner's extracted wire. Ports stitched into
# the scan chains after placement met their flops directly.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
proc logic_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
      lappend found $iterm
    }
  }
  return $found
}
proc pin_location {box} {
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set bare 0
  foreach iterm [logic_pins $net] {
    if { ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
         && ![string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] \
    -location [pin_location [$bterm getBBox]] -buffer_name eco_port_$port_buffers
  incr port_buffers
}
set macro_buffers 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    set box [$net getTermBBox]
    if { [ord::dbu_to_microns [expr { [$box dx] + [$box dy] }]] > 150.0 } {
      # Place the buffer at the pin afterwards: insert_buffer -location crashes on a macro pin
      set name eco_macro_$macro_buffers
      insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] -buffer_name $name
      set pin_box [$iterm getBBox]
      foreach load [$net getITerms] {
        if { [string match $name* [[$load getInst] getName]] } {
          set buffer [$load getInst]
        }
      }
      $buffer setLocation [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
      $buffer setPlacementStatus PLACED
      incr macro_buffers
    }
  }
}
puts "ECO: $port_buffers port buffers and $macro_buffers macro output buffers"

# Repair slew, capacitance and then timing, with the global router tracking the changes. The
# setup margin was set to cover sign-off's 1.12 times the nominal capacitance, before the
# wires were timed at the scaled capacitance, and is kept.
set slew_margin [expr { [info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 20 }]
set cap_margin [expr { [info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 20 }]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Buffer at its driver every net whose pins repair_design left over the slew limit. Its
# rebuffering sizes from wire-load models (EST-0027), which put no wire on an extracted net:
# in run 027 it left a nor2b_2 driving 370 um at the top at 1.23 ns against 1 ns.
proc slew_violator_pins {} {
  sta::with_output_to_variable report { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $report "\n"] {
    if { [string match "*(VIOLATED)*" $line] } {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}
# Find every net first, since a buffer puts the driver's pin on a new net
set slew_nets [dict create]
foreach name [slew_violator_pins] {
  set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
  if { $net ne "NULL" && ![dict exists $slew_nets [$net getName]] } {
    dict set slew_nets [$net getName] [list $net $name]
  }
}
set slew_buffers 0
dict for {net_name found} $slew_nets {
  lassign $found net name
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" || [[[$driver getInst] getMaster] isBlock] } {
    puts "ECO: slew at $name left, since no cell drives its net $net_name"
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net $net_name] \
    -location [pin_location [$driver getBBox]] -buffer_name eco_slew_$slew_buffers
  puts "ECO: buffered $net_name at its driver [[$driver getInst] getName], for $name"
  incr slew_buffers
}
puts "ECO: $slew_buffers slew buffers at drivers"

# Repair setup, then hold with the level's margin above sign-off's fast corner
set hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.02 }]
# The resizer builds a rebuffered or unbuffered net's tree from its global route and stops on
# a net whose route reaches only some of its pins (RSZ-0074 at the partition's fanout19184/X in
# the second round of run 036, also after a fresh global route), so repair again by sizing and
# pin swaps alone.
if { [catch { repair_timing -setup -setup_margin 0.15 -repair_tns 100 } message] } {
  if { ![string match *RSZ-0074* $message] } {
    error $message
  }
  puts "ECO: setup repair stopped ($message), repairing again by sizing and pin swaps"
  repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin
foreach corner {slow fast} {
  puts [format "ECO repaired: %s setup %.3f ns hold %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -violators

# Buffer beside each gate that the routed wires leave over the antenna rule, so that the long
# wire ends on the buffer's larger input gate. The diode repair below can leave such a gate when
# the router joins its diode on a higher metal than the long wire: in run 029 it left
# u_motion.table_dout[6] at the top, 264 um of Metal2 into a scan flop's D at a ratio of 239
# against 200, with two diodes joined on Metal3.
proc antenna_violator_pins {report} {
  set pins {}
  set pin ""
  set file [open $report r]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*Pin:\s+(\S+)} $line -> pin] } {
      continue
    }
    if { [string match "*(VIOLATED)*" $line] && $pin ne "" && $pin ni $pins } {
      lappend pins $pin
    }
  }
  close $file
  return $pins
}
set antenna_buffers 0
if { [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antenna_before.rpt] } {
  foreach pin [antenna_violator_pins $::env(REPORTS_DIR)/6_eco_antenna_before.rpt] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst eq "NULL" || [[$inst getMaster] isBlock] } {
      puts "ECO: antenna violation at $pin left, since it is not a cell's pin"
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta::find_pin $pin] \
      -location [pin_location [$iterm getBBox]] -buffer_name eco_antenna_$antenna_buffers
    puts "ECO: buffered $pin against the antenna rule"
    incr antenna_buffers
  }
}
puts "ECO: $antenna_buffers antenna buffers"

# Legalize only new and resized cells: the others are locked in place meanwhile
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# Reroute every signal net that reaches a new, resized or moved cell
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getName] in $::env(FILL_CELLS) } {
    continue
  }
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name state} $before {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
puts "ECO: $changed cells new, resized or moved, $removed removed, [dict size $touched] nets to reroute"
if { $changed == 0 } {
  puts "ECO: nothing to repair"
  exit
}

# Reroute every signal net of a macro that a touched net reaches, where the level asks for it.
# An incremental route at the top stopped with DRT-1231 (no access point) at SRAM pins whose
# old wires crowd the pin; rerouting all of the macro's nets clears them.
if { [info exists ::env(ECO_MACRO_REROUTE)] && $::env(ECO_MACRO_REROUTE) } {
  set macros [dict create]
  dict for {name net} $touched {
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        dict set macros [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  # Add an instance's signal and clock nets to the touched set, and count the new ones
  proc touch_nets_of {inst} {
    upvar touched touched
    set added 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}
           && ![dict exists $touched [$net getName]] } {
        dict set touched [$net getName] $net
        incr added
      }
    }
    return $added
  }
  set macro_nets 0
  dict for {name inst} $macros {
    incr macro_nets [touch_nets_of $inst]
  }
  puts "ECO: $macro_nets more nets of [dict size $macros] macros to reroute"

  # Add the nets of every cell within 30 um of those macros, on a second try
  if { [info exists ::env(ECO_WIDE_REROUTE)] } {
    set reach [ord::microns_to_dbu 30.0]
    set near_nets 0
    dict for {name macro} $macros {
      set box [$macro getBBox]
      foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if { [$cell xMax] < [$box xMin] - $reach || [$cell xMin] > [$box xMax] + $reach
             || [$cell yMax] < [$box yMin] - $reach || [$cell yMin] > [$box yMax] + $reach } {
          continue
        }
        incr near_nets [touch_nets_of $inst]
      }
    }
    puts "ECO: $near_nets more nets of cells near those macros to reroute"
  }
}
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Route the touched nets. A pin without an access point (DRT-1231) stops the router, most
# often at an SRAM pin, so try the round again in a new session: first with the wires of the
# cells near the macros taken up as well, then with the touched nets alone.
if { [catch { detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 } message] } {
  if { ![info exists ::env(ECO_MACRO_REROUTE)] || !$::env(ECO_MACRO_REROUTE) } {
    error $message
  }
  if { [info exists ::env(ECO_WIDE_REROUTE)] } {
    puts "ECO: detailed route stopped ($message), trying the round again with the touched nets alone"
    set ::env(ECO_MACRO_REROUTE) 0
  } else {
    puts "ECO: detailed route stopped ($message), trying the round again with the nets near the macros"
    set ::env(ECO_WIDE_REROUTE) 1
  }
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
  exit
}

# Repair antennas on the rerouted wires with diodes, once. What this leaves is buffered in a
# further round.
set antenna_left [check_antennas]
if { $antenna_left } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  set antenna_left [check_antennas]
}

# Fill the rows again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "ECO: wrote $::env(RESULTS_DIR)/6_1_fill.odb"

# Repair once more what the new wires broke, in a new session on the new database, and a third
# time where an antenna violation is left
set round [expr { [info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1 }]
if { $round < 2 || ($round < 3 && $antenna_left) } {
  set ::env(ECO_ROUND) [expr { $round + 1 }]
  puts "ECO: round $::env(ECO_ROUND)"
  if { [catch { exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr } message] } {
    puts "ECO: round $::env(ECO_ROUND) stopped ($message), so the database of round $round stands"
  }
}
