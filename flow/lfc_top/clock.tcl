# Top clock tree repair

set block [ord::get_db_block]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net driver} {
  set found {}
  foreach iterm [$net getITerms] {
    if { $iterm ne $driver } {
      lappend found $iterm
    }
  }
  return $found
}

# Place a new clock buffer of the given master at (x, y), driven from input_net, and move
# the loads onto its output net
proc add_clock_buffer {name master net_name x y input_net loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [input_iterm $buffer] connect $input_net
  [output_iterm $buffer] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $buffer
}

proc instance_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# Give each tie load but the nearest a tie cell of its own. The tree builder copies a phase
# gate that clocks both partitions and registers, and the copy's test enable stays on the
# original's tie cell, millimetres away, which breaks the slew limit.
set ties {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
    lappend ties $inst
  }
}
set new_ties 0
foreach tie $ties {
  set out [output_iterm $tie]
  set net [$out getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads [lsort -command [list apply {{tie a b} {
    expr { [instance_distance $tie [$a getInst]] - [instance_distance $tie [$b getInst]] }
  }} $tie] [loads_of $net $out]]
  foreach load [lrange $loads 1 end] {
    set name tie_split_$new_ties
    set copy [odb::dbInst_create $block [$tie getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType SIGNAL
    lassign [[$load getInst] getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    $load disconnect
    $load connect $copy_net
    [$copy findITerm [[$out getMTerm] getName]] connect $copy_net
    incr new_ties
  }
}
puts "Clock repair: $new_ties tie cells added for shared tie nets"

# Split every clock buffer that drives more than eight loads, which the kit's fanout limit
# forbids, into buffers of the same size side by side, each with at most eight of the loads in
# x order. The tree's root buffers got sixteen to thirty-two at a buffer distance of 400 um.
# A split adds loads to the net above, so the buffers are checked again until none is over.
set max_fanout 8
set splits 0
set over 1
while { $over } {
  set over 0
  foreach buffer [$block getInsts] {
    if { ![string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
      continue
    }
    set out [output_iterm $buffer]
    set net [$out getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
      continue
    }
    set loads [loads_of $net $out]
    if { [llength $loads] <= $max_fanout } {
      continue
    }
    set loads [lsort -command [list apply {{a b} {
      expr { [lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0] }
    }}] $loads]
    set groups [expr { ([llength $loads] + $max_fanout - 1) / $max_fanout }]
    lassign [$buffer getLocation] x y
    for {set group 1} {$group < $groups} {incr group} {
      set first [expr { $group * [llength $loads] / $groups }]
      set last [expr { ($group + 1) * [llength $loads] / $groups - 1 }]
      set name clkbuf_split_$splits
      add_clock_buffer $name [$buffer getMaster] clknet_split_$splits $x $y \
        [[input_iterm $buffer] getNet] [lrange $loads $first $last]
      incr splits
    }
    puts "Clock repair: [$buffer getName] drove [llength $loads] loads, split in $groups"
    set over 1
  }
}

# Drive each partition's clock pin from a clock buffer beside the cell that drove it. The
# tree builder hung each pin on a copy of its phase clock gate (sg13g2_slgcp_1), which gave
# a 0.34 ns slew on the pin's 0.05 pF. The partition's timing views are written for a sharp
# edge, and at that slew its first clock buffer took 0.13 ns longer than in the views, part
# of the 0.55 ns by which the views read the pixel-port hold better than flat timing
# (the flat_timing:hold row of signoff/pending).
set partition_buffers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "lfc_partition" } {
    continue
  }
  set clk [$inst findITerm clk]
  set net [$clk getNet]
  set driver [expr { $net eq "NULL" ? "NULL" : [$net getFirstOutput] }]
  if { $driver eq "NULL" } {
    error "Clock repair: [$inst getName]/clk has no driver"
  }
  set name [$inst getName]_clkbuf
  lassign [[$driver getInst] getLocation] x y
  add_clock_buffer $name [[ord::get_db] findMaster sg13g2_buf_16] ${name}_net $x $y $net [list $clk]
  puts "Clock repair: [$inst getName]/clk driven by $name, after [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
  incr partition_buffers
}
if { $partition_buffers != 4 } {
  error "Clock repair: buffered $partition_buffers partition clock pins, not 4"
}

# Read the constraints again with the tree built, so that port budgets count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Delay each gated branch of the core clock whose registers are clocked early against the
# mean of all the top's registers. The tree builder left the branch behind the phase 0 gate,
# which clocks u_motion, 0.8 ns early in run 038 (316 registers 0.69 to 0.90 ns off the mean
# after the tree), and sign-off's port skew failed at 0.895 ns (slow corner) on 49 of its port
# registers, whose budgets count from the mean. A branch is the registers behind one cell
# that is not a buffer, found by walking up from each register's clock pin through the
# buffers. Buffers go in at the cell's output, one at a time, until the branch's mean gap,
# counted in the last buffer's delay and averaged over the corners, is at most one half.
# A branch that also clocks a partition is left alone, since its pin gets its own delay below.
proc format_gaps {gaps} {
  return [join [lmap {corner gap} $gaps { format "%s %+.3f" $corner $gap }] ", "]
}

# The output pin of the first cell above a register's clock pin that is not a buffer
proc branch_root {iterm} {
  set net [$iterm getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return $driver
    }
    set net [[input_iterm $inst] getNet]
    if { $net eq "NULL" } {
      return NULL
    }
  }
}

# 1 if a clock net reaches a partition's clock pin through buffers
proc reaches_partition {net} {
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { $master eq "lfc_partition" } {
      return 1
    }
    if { [string match sg13g2_buf_* $master] && [reaches_partition [[output_iterm $inst] getNet]] } {
      return 1
    }
  }
  return 0
}

# {corner ns}: the global mean less the branch's mean, positive where the branch is early
proc branch_gaps {root} {
  lassign [::clock_arrival::measure clk] name pins means
  set sums {}
  set count 0
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [branch_root $iterm] ne $root } {
      continue
    }
    incr count
    dict for {corner time} $corners {
      dict set sums $corner [expr { [dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time }]
    }
  }
  if { $count == 0 } {
    error "Clock repair: no register of clk behind [[$root getInst] getName]"
  }
  return [dict map {corner sum} $sums { expr { 1e9 * ([dict get $means $corner] - $sum / $count) } }]
}

lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set roots {}
dict for {pin corners} $clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" } {
    continue
  }
  set root [branch_root $iterm]
  if { $root ne "NULL" } {
    dict incr roots $root
  }
}
# Delaying one branch moves the mean, so the branches are measured again in a second pass,
# and in more until a pass adds no buffer
set branch_buffers 0
set left_alone {}
for {set pass 1} {$pass <= 4} {incr pass} {
set pass_buffers 0
dict for {root registers} $roots {
  set name [[$root getInst] getName]
  if { [dict exists $left_alone $root] } {
    continue
  }
  set gaps [branch_gaps $root]
  set worst [tcl::mathfunc::max {*}[lmap {corner gap} $gaps { expr { abs($gap) } }]]
  if { $worst <= 0.2 } {
    continue
  }
  puts "Clock repair: pass $pass, $registers registers behind $name ([[[$root getInst] getMaster] getName]) off the mean by [format_gaps $gaps] ns"
  if { [reaches_partition [$root getNet]] } {
    puts "Clock repair: $name also clocks a partition, left as it is"
    dict set left_alone $root 1
    continue
  }
  set steps [dict map {corner gap} $gaps { expr { 0.1 } }]
  set count 0
  while { 1 } {
    set units [tcl::mathop::+ {*}[lmap {corner gap} $gaps { expr { $gap / [dict get $steps $corner] } }]]
    set units [expr { $units / [llength $gaps] }]
    if { $units <= 0.5 } {
      break
    }
    if { $count >= 16 } {
      error "Clock repair: registers behind $name still early by [format_gaps $gaps] ns after $count buffers"
    }
    set net [$root getNet]
    lassign [[$root getInst] getLocation] x y
    set buffer_name [string map {. _ [ _ ] _ \\ {}} $name]_delay_${pass}_$count
    add_clock_buffer $buffer_name [[ord::get_db] findMaster sg13g2_buf_16] ${buffer_name}_net $x $y \
      $net [loads_of $net $root]
    estimate_parasitics -placement
    # The walk up from the registers passes the new buffer and still ends at the cell. The
    # first buffer can take the branch earlier, since it relieves the weak gate of its wire:
    # the step of a buffer that gains less than 0.02 ns keeps the last estimate.
    set new_gaps [branch_gaps $root]
    foreach corner [dict keys $gaps] {
      set step [expr { [dict get $gaps $corner] - [dict get $new_gaps $corner] }]
      if { $step >= 0.02 } {
        dict set steps $corner $step
      }
    }
    puts "Clock repair: $buffer_name, registers behind $name now [format_gaps $new_gaps] ns off"
    set gaps $new_gaps
    incr count
    incr branch_buffers
    incr pass_buffers
  }
  puts "Clock repair: registers behind $name delayed by $count buffers, now [format_gaps $gaps] ns off"
}
if { $pass_buffers == 0 } {
  break
}
}
puts "Clock repair: $branch_buffers buffers delay early branches"
estimate_parasitics -placement

# Move each register of the core clock whose clock arrives more than 0.45 ns from the mean
# onto the net of its own branch, between the clock port and its leaf, that is nearest the
# mean. The tree builder balanced the few registers on the ungated clock, the scan phase
# registers among them, 1.5 ns late against the partitions. In shift they are the only
# registers left on clk, so their mean times the scan_phase ports.
proc branch_nets {net} {
  set found {}
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      return $found
    }
    set net [[input_iterm [$driver getInst]] getNet]
    lappend found [list $net [$net getFirstOutput]]
  }
}

# The largest distance from the mean over the corners, in ns; the arrivals are in seconds
proc off_mean {corners means} {
  set off 0.0
  dict for {corner time} $corners {
    set off [expr { max($off, 1e9 * abs($time - [dict get $means $corner])) }]
  }
  return $off
}

lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set moved 0
dict for {pin corners} $clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" } {
    continue
  }
  set off [off_mean $corners $clock_means]
  if { $off <= 0.45 } {
    continue
  }
  set best NULL
  set best_off 0.0
  foreach step [branch_nets [$iterm getNet]] {
    lassign $step net driver
    if { $driver eq "NULL" || [llength [$net getITerms]] > $max_fanout } {
      continue
    }
    set driver_pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set arrivals [::clock_arrival::at_vertex [lindex [$driver_pin vertices] 0] rise 1]
    if { ![dict exists $arrivals clk] } {
      continue
    }
    set net_off [off_mean [dict get $arrivals clk] $clock_means]
    if { $best eq "NULL" || $net_off < $best_off } {
      set best $net
      set best_off $net_off
    }
  }
  if { $best eq "NULL" || $best_off > 0.2 } {
    puts "Clock repair: no net near the mean for [[$iterm getInst] getName], [format %.3f $off] ns off"
    continue
  }
  puts "Clock repair: [[$iterm getInst] getName] [format %.3f $off] ns off the mean, moved from [[$iterm getNet] getName] to [$best getName] ([format %.3f $best_off] ns off)"
  $iterm disconnect
  $iterm connect $best
  incr moved
}
puts "Clock repair: $moved registers moved nearer the mean"
estimate_parasitics -placement

# Delay each partition's clock pin until the partition's registers are clocked at the mean of
# the top's. The tree builder balances a partition by its timing view, which gives only the
# earliest and the latest register arrival (min_ and max_clock_tree_path), whereas the mean of
# its registers comes 0.14 to 0.2 ns before the latest at the slow corner. In run 021 the four
# partitions' registers were clocked 0.25 to 0.76 ns ahead of the top's at the slow corner and
# 0.05 to 0.18 ns at the fast one (flat timing), so that the input ports, whose budgets count
# from the mean clock arrival at the registers, read hold up to 0.44 ns worse flat than
# through the views. The partition's mean comes from the latency file written with each
# timing view. Buffers are added one at a time while the gap, counted in the last buffer's
# delay and averaged over the corners, exceeds one half.
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set corners [dict keys $clock_means]
if { [llength $corners] == 0 } {
  error "Clock repair: clk reaches no register of the top"
}
foreach corner $corners {
  set path $::env(PARTITION_VIEWS)/lfc_partition_${corner}_latency.tcl
  if { ![file readable $path] } {
    error "Clock repair: no partition latency view $path"
  }
  source $path
  if { ![info exists ::view_latency(lfc_partition,clk,$corner)] } {
    error "Clock repair: $path gives no mean latency of clk at the $corner corner"
  }
}

# {corner ns}: how much later the partition's clock pin should see the edge
proc partition_clock_gap {inst corners means} {
  # Bring the arrivals up to date after a change
  sta::worst_slack_cmd max
  set pin [sta::find_pin "[$inst getName]/clk"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $arrivals clk] } {
    error "Clock repair: no clk arrival at [$inst getName]/clk"
  }
  set gaps {}
  foreach corner $corners {
    set target [expr { 1e9 * [dict get $means $corner] - $::view_latency(lfc_partition,clk,$corner) }]
    dict set gaps $corner [expr { $target - 1e9 * [dict get $arrivals clk $corner] }]
  }
  return $gaps
}


set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set delay_buffers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "lfc_partition" } {
    continue
  }
  set clk [$inst findITerm clk]
  set gaps [partition_clock_gap $inst $corners $clock_means]
  puts "Clock repair: [$inst getName]/clk early by [format_gaps $gaps] ns against the top's mean"
  # A first guess of one buffer's delay at each corner, measured after each insertion
  set steps [dict map {corner gap} $gaps { expr { 0.1 } }]
  set count 0
  while { 1 } {
    set units [tcl::mathop::+ {*}[lmap {corner gap} $gaps { expr { $gap / [dict get $steps $corner] } }]]
    set units [expr { $units / [llength $corners] }]
    if { $units <= 0.5 } {
      break
    }
    if { $count >= 12 } {
      error "Clock repair: [$inst getName]/clk still early by [format_gaps $gaps] ns after $count buffers"
    }
    set driver [[$clk getNet] getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set name [$inst getName]_clkdelay_$count
    add_clock_buffer $name $buffer_master ${name}_net $x $y [$clk getNet] [list $clk]
    estimate_parasitics -placement
    set new_gaps [partition_clock_gap $inst $corners $clock_means]
    foreach corner $corners {
      set step [expr { [dict get $gaps $corner] - [dict get $new_gaps $corner] }]
      if { $step < 0.02 } {
        error "Clock repair: $name delayed [$inst getName]/clk by [format %.3f $step] ns at $corner"
      }
      dict set steps $corner $step
    }
    set gaps $new_gaps
    incr count
    incr delay_buffers
  }
  puts "Clock repair: [$inst getName]/clk delayed by $count buffers, now [format_gaps $gaps] ns off"
}
puts "Clock repair: $delay_buffers buffers delay the partitions' clock pins"

# Repair setup and hold on the built tree, then legalize the new cells
repair_timing_helper
detailed_placement
global_connect
