# Flat block timing

# Settings from the driver
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set partitions {u_part0 u_part1 u_part2 u_part3}
set failures {}
file mkdir $out

proc say {message} {
  puts "flat_timing: $::mode $::corner: $message"
  flush stdout
}

proc fail {message} {
  lappend ::failures $message
  say "FAIL $message"
}

proc stop {message} {
  fail $message
  say "status FAIL"
  exit 1
}

proc require {path what} {
  if {![file readable $path]} {
    stop "missing $what $path"
  }
}

# Run a command and return what it printed, so that its warnings can be judged
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    error $result
  }
  return [list $result $text]
}

# Warnings other than these fail the step that printed them. 1010 is printed for the
# asynchronous clock pairs, which the constraints bound with set_max_delay.
set harmless_warnings {1010}

proc warnings {text step} {
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^Warning(?: (\d+))?:} $line -> number]} continue
    if {$number ne "" && $number in $::harmless_warnings} continue
    lappend found $line
  }
  if {[llength $found]} {
    fail "$step: [llength $found] warnings, first: [join [lrange $found 0 2] {; }]"
  }
}

proc nanoseconds {seconds} {
  if {abs($seconds) > 1e-3} {
    return "none"
  }
  return [format "%.3f" [expr {$seconds * 1e9}]]
}

set started [clock milliseconds]
proc elapsed {} {
  return [format "%.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Pick the corner's Liberty. The cells' comes from the flow's platform, as in the flow and in
# sign-off: the kit's own release gives pin capacitance ranges, which made the clock trees up to
# 0.03 ns faster at the fast corner.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
switch $corner {
  slow {
    set cell_suffix slow_1p08V_125C
    set sram_suffix slow_1p08V_125C
  }
  fast {
    set cell_suffix fast_1p32V_m40C
    set sram_suffix fast_1p32V_m55C
  }
  default {
    stop "unknown corner $corner"
  }
}
set libraries [list $platform/sg13g2_stdcell_$cell_suffix.lib]
foreach sram $srams {
  lappend libraries $kit/sg13g2_sram/lib/${sram}_$sram_suffix.lib
}

# Check every input before the first read
foreach library $libraries {
  require $library Liberty
}
require $top_netlist "top netlist"
require $partition_netlist "partition netlist"
require $top_spef "top SPEF"
require $partition_spef "partition SPEF"

# Take the mode's SDC, or the file in FLAT_SDC when a constraint change is tried out
set sdc constraints/lfc_top/$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}
require $sdc SDC

# Read the cells and macros
foreach library $libraries {
  lassign [captured [list read_liberty $library]] result text
  warnings $text "read_liberty [file tail $library]"
}
say "Liberty read ([elapsed])"

# Link the top over four copies of the partition netlist
if {[catch {
  lassign [captured [list read_verilog $partition_netlist]] result text
  warnings $text "read_verilog partition"
  lassign [captured [list read_verilog $top_netlist]] result text
  warnings $text "read_verilog top"
  lassign [captured {link_design -no_black_boxes lfc_top}] linked text
  warnings $text "link_design"
} message]} {
  stop "link error: $message"
}
if {!$linked} {
  stop "link error: lfc_top did not link"
}
foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {$instance eq "" || ![get_property $instance is_hierarchical]} {
    stop "link error: $partition is not linked to the partition netlist"
  }
}
if {[llength $failures]} {
  stop "link error: see the warnings above"
}
say "linked [llength [get_cells -hierarchical *]] instances ([elapsed])"

# Read the parasitics, the top's and one copy of the partition's for each instance
if {[catch {
  lassign [captured [list read_spef $top_spef]] result text
  warnings $text "read_spef top"
  foreach partition $partitions {
    lassign [captured [list read_spef -path $partition $partition_spef]] result text
    warnings $text "read_spef $partition"
  }
} message]} {
  stop "SPEF read error: $message"
}
say "SPEF read ([elapsed])"

# Check the annotation. A driver without a load (a clock tree's dummy load, an unused SRAM
# output or motion input) needs no parasitics, and every other driver must have them.
proc loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set fd [open $out/annotation.rpt w]
puts -nonewline $fd $annotation
close $fd
set unannotated ""
set partial ""
set unannotated_names {}
set partial_names {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
    set section unannotated_names
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial_names
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    lappend $section $name
  } elseif {[regexp {^  +\S+$} $line] && $section eq "partial_names"} {
    continue
  } elseif {[string trim $line] ne ""} {
    stop "report_parasitic_annotation printed an unknown line: $line"
  }
}
if {$unannotated eq "" || $partial eq ""} {
  stop "report_parasitic_annotation gave no counts"
}
if {[llength $unannotated_names] != $unannotated || [llength $partial_names] != $partial} {
  stop "report_parasitic_annotation listed other drivers than it counted"
}
set missing {}
set unloaded 0
foreach name $unannotated_names {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [loads $pin] == 0} {
    incr unloaded
    continue
  }
  lappend missing $name
}
say "unannotated drivers: $unannotated, of which $unloaded drive nothing; partially unannotated: $partial"
foreach {what names} [list unannotated $missing "partially annotated" $partial_names] {
  if {![llength $names]} continue
  set region_counts {}
  foreach name $names {
    set region [expr {[regexp {^(u_part\d)/} $name -> part] ? $part : "top"}]
    dict incr region_counts $region
  }
  fail "SPEF leaves [llength $names] loaded drivers $what ($region_counts), first [lrange $names 0 4]"
}
if {[llength $failures]} {
  stop "parasitics incomplete"
}

# Cut the mux arc from clk in each partition's test clock mux. test_mode is held low in these
# modes, so the mux passes ring_clk alone, but its Liberty arcs carry no condition, and the
# timer would clock the partition's ring flops on clk too. The top's own mux gets the same
# exception in its SDC, which names only the top's cell. It is cut ahead of the SDC, whose
# port delays count from the mean clock arrival at the registers.
if {$mode in {func mbist}} {
  set muxes [get_cells -quiet [lmap partition $partitions { string cat $partition "/u_ring_clock_mux.u_mux" }]]
  if {[llength $muxes] != [llength $partitions]} {
    stop "found [llength $muxes] of the partitions' test clock muxes"
  }
  set_disable_timing -from A1 -to X $muxes
}

# Read the mode's constraints from the project's root, with the clock tree built
set ::clock_tree_built 1
if {[catch {captured [list read_sdc $sdc]} result]} {
  stop "SDC error in $sdc: $result"
}
lassign $result ignored text
warnings $text "read_sdc $sdc"
set_propagated_clock [all_clocks]
say "constraints read ([elapsed])"

# Transitions of scan_en. This mode leaves scan_en free and every other input unconstrained,
# so only the paths from scan_en are judged, and the session ends here.
if {$mode eq "scan_en"} {
  foreach name {scan_en_earliest scan_en_latest} {
    if {![info exists ::$name]} {
      stop "$sdc sets no $name"
    }
  }
  set earliest [set ::scan_en_earliest]
  set latest [set ::scan_en_latest]

  # Find the endpoints that the procedure needs: the phase gates and their copies, the sampling
  # flop, and the scan enable of every scan flop (a flop with a scan data pin)
  set gate_pins {}
  foreach pin [get_pins */GATE] {
    if {[regexp {u_scan_clocks\.g_phase\[[0-3]\]\.u_gate\.u_gate/GATE$} [get_full_name $pin]]} {
      lappend gate_pins [get_full_name $pin]
    }
  }
  set sampled_pins {}
  foreach pin [get_pins */D] {
    if {[regexp {^u_scan_clocks\.scan_en_sampled\S*/D$} [get_full_name $pin]]} {
      lappend sampled_pins [get_full_name $pin]
    }
  }
  set scan_pins {}
  foreach pin [get_pins -hierarchical */SCD] {
    lappend scan_pins [string cat [file dirname [get_full_name $pin]] /SCE]
  }
  say "scan_en endpoints expected: [llength $gate_pins] phase gates, [llength $sampled_pins] sampling flop, [llength $scan_pins] scan flops"
  if {[llength $gate_pins] < 4 || [llength $sampled_pins] != 1 || ![llength $scan_pins]} {
    stop "found [llength $gate_pins] phase gate enables, [llength $sampled_pins] sampling flops and [llength $scan_pins] scan flops"
  }
  set kind {}
  foreach pin $gate_pins {
    dict set kind $pin gates
  }
  dict set kind [lindex $sampled_pins 0] sampled
  foreach pin $scan_pins {
    dict set kind $pin scan
  }

  # Time each change apart, since the procedure gives a fall and a rise different cycles. For
  # every endpoint take its worst path from scan_en, and group the endpoints by what they are
  # and by the clock that checks them.
  set required {gates sampled}
  for {set k 0} {$k < 4} {incr k} {
    lappend required "shift_clk$k scan"
  }
  set setup_worst 1e30
  set hold_worst 1e30
  set setup_total 0.0
  set hold_total 0.0
  set window_earliest -1e30
  set window_latest 1e30
  set fd [open $out/scan_en.rpt w]
  puts $fd "Worst slack (ns) from scan_en, by change, check and endpoint class. The change window is $earliest to $latest ns after the rising edge of clk."
  foreach transition {rise fall} {
    set stats {}
    set counts {}
    set reached {}
    foreach side {max min} {
      set paths [find_timing_paths -${transition}_from [get_ports scan_en] -path_delay $side \
                   -group_path_count 1000000 -endpoint_path_count 1]
      foreach path $paths {
        set pin [get_full_name [get_property $path endpoint]]
        set clock [get_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        set what [expr {[dict exists $kind $pin] ? [dict get $kind $pin] : "other"}]
        set class [expr {$what in {gates sampled} ? $what : "$clock $what"}]
        if {$what in {gates sampled} && $clock ne "clk" || $what eq "scan" && ![string match shift_clk* $clock]} {
          fail "scan_en $transition reaches $pin on $clock"
        }
        dict set reached $side $pin 1
        set key [list $class $side]
        dict incr counts $key
        if {![dict exists $stats $key] || $slack < [lindex [dict get $stats $key] 0]} {
          dict set stats $key [list $slack $pin]
        }
        if {$side eq "max"} {
          set setup_worst [expr {min($setup_worst, $slack)}]
          set setup_total [expr {$setup_total + min(0.0, $slack)}]
        } else {
          set hold_worst [expr {min($hold_worst, $slack)}]
          set hold_total [expr {$hold_total + min(0.0, $slack)}]
        }
      }
    }

    # Every expected endpoint must be timed, for setup and for hold
    foreach side {max min} {
      set missing {}
      dict for {pin what} $kind {
        if {![dict exists $reached $side $pin]} {
          lappend missing $pin
        }
      }
      if {[llength $missing]} {
        fail "scan_en $transition: [llength $missing] endpoints untimed ($side), first [lrange $missing 0 4]"
      }
    }

    # One line for each class, with the window that it leaves
    set names [lsort -unique [lmap key [dict keys $stats] { lindex $key 0 }]]
    foreach name $required {
      if {$name ni $names} {
        fail "scan_en $transition: no timed path to the $name endpoints"
      }
    }
    foreach name $names {
      if {![dict exists $stats [list $name max]] || ![dict exists $stats [list $name min]]} {
        fail "scan_en $transition $name: timed for one check only"
        continue
      }
      set count [dict get $counts [list $name max]]
      lassign [dict get $stats [list $name max]] setup setup_pin
      lassign [dict get $stats [list $name min]] hold hold_pin
      set class_latest [expr {$latest + $setup}]
      set class_earliest [expr {$earliest - $hold}]
      set window_latest [expr {min($window_latest, $class_latest)}]
      set window_earliest [expr {max($window_earliest, $class_earliest)}]
      set line [format "scan_en %s %s: %d endpoints, setup %.3f ns at %s (latest change %.3f ns), hold %.3f ns at %s (earliest change %.3f ns)" \
        $transition $name $count $setup $setup_pin $class_latest $hold $hold_pin $class_earliest]
      say $line
      puts $fd $line
      if {$setup < 0} {
        fail "scan_en $transition $name: setup slack [format %.3f $setup] ns at $setup_pin, so the latest change of $latest ns is too late"
      }
      if {$hold < 0} {
        fail "scan_en $transition $name: hold slack [format %.3f $hold] ns at $hold_pin, so the earliest change of $earliest ns is too early"
      }
    }
  }
  set line [format "scan_en window: changes from %.3f to %.3f ns after the rising edge of clk are met, the procedure allows %.3f to %.3f ns" \
    $window_earliest $window_latest $earliest $latest]
  say $line
  puts $fd $line
  close $fd

  # Write the worst paths of each change and check
  file delete $out/scan_en_paths.rpt
  foreach transition {rise fall} {
    foreach side {max min} {
      report_checks -${transition}_from [get_ports scan_en] -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 >> $out/scan_en_paths.rpt
    }
  }

  say [format "result setup_wns=%s setup_tns=%.3f hold_wns=%s hold_tns=%.3f" \
    [expr {$setup_worst < 1e29 ? [format %.3f $setup_worst] : "none"}] $setup_total \
    [expr {$hold_worst < 1e29 ? [format %.3f $hold_worst] : "none"}] $hold_total]
  if {[llength $failures]} {
    say "status FAIL ([llength $failures] failures, [elapsed])"
    exit 1
  }
  say "status PASS ([elapsed])"
  exit 0
}

# Judge the constraints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_text [sta::redirect_string_end]
sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
set fd [open $out/check_setup.rpt w]
puts $fd $unconstrained_text
puts $fd $setup_text
close $fd
foreach line [split $setup_text "\n"] {
  if {[string match "Warning*" $line]} {
    say "check_setup: $line"
  }
}

# Unconstrained endpoints that may stand, as patterns for each mode. There are none: every
# mode constrains every port, and a clock reaches every register.
set expected_unconstrained {
  func {}
  shift {}
  capture {}
  mbist {}
}
set unconstrained {}
foreach line [split $unconstrained_text "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend unconstrained $name
  }
}
set counted 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $unconstrained_text -> counted
if {$counted != [llength $unconstrained]} {
  fail "check_setup counted $counted unconstrained endpoints and listed [llength $unconstrained]"
}
set unexpected {}
foreach name $unconstrained {
  set known 0
  foreach pattern [dict get $expected_unconstrained $mode] {
    if {[string match $pattern $name]} {
      set known 1
      break
    }
  }
  if {!$known} {
    lappend unexpected $name
  }
}
say "unconstrained endpoints: [llength $unconstrained], unexpected [llength $unexpected]"
if {[llength $unexpected]} {
  fail "[llength $unexpected] unexpected unconstrained endpoints, first [lrange $unexpected 0 4] (check_setup.rpt)"
}

# Worst slack and total negative slack
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
say "timed ([elapsed])"
say [format "result setup_wns=%s setup_tns=%s hold_wns=%s hold_tns=%s" \
  [nanoseconds $setup_wns] [nanoseconds $setup_tns] [nanoseconds $hold_wns] [nanoseconds $hold_tns]]
if {abs($setup_wns) > 1e-3 || abs($hold_wns) > 1e-3} {
  fail "no path is timed"
}
if {$setup_wns < 0} {
  fail "setup slack [nanoseconds $setup_wns] ns"
}
if {$hold_wns < 0} {
  fail "hold slack [nanoseconds $hold_wns] ns"
}

# Write the worst paths, one for each endpoint
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $out/hold.rpt
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 4] {
    say [format "worst %s %8.3f ns  %s -> %s" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# List the worst paths between different shift phases and the core clock. Each chain stays on
# one phase, so such a path is functional logic or a port timed on the core clock.
# A new search frees the paths of the last one, so each search is read out before the next.
proc worst_between {from to side count} {
  set found {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                  -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  return $found
}

if {$mode eq "shift"} {
  set clocks {clk shift_clk0 shift_clk1 shift_clk2 shift_clk3}
  set fd [open $out/phase_crossings.rpt w]
  puts $fd "Worst hold and setup slack (ns) from launching to capturing clock, and the endpoints timed"
  puts $fd [format "%-11s %-11s %9s %9s %9s" from to hold setup endpoints]
  set crossing_hold {}
  foreach from $clocks {
    foreach to $clocks {
      if {$from eq $to} continue
      set hold_paths [worst_between $from $to min 100000]
      set setup_paths [worst_between $from $to max 1]
      if {![llength $hold_paths] && ![llength $setup_paths]} continue
      set hold_worst [expr {[llength $hold_paths] ? [format "%.3f" [lindex $hold_paths 0 0]] : "-"}]
      set setup_worst [expr {[llength $setup_paths] ? [format "%.3f" [lindex $setup_paths 0 0]] : "-"}]
      foreach path [lrange $hold_paths 0 9] {
        lappend crossing_hold [list {*}$path $from]
      }
      puts $fd [format "%-11s %-11s %9s %9s %9d" $from $to $hold_worst $setup_worst [llength $hold_paths]]
      say "phase crossing $from -> $to: hold $hold_worst ns, setup $setup_worst ns, [llength $hold_paths] endpoints"
    }
  }
  puts $fd ""
  close $fd
  foreach entry [lrange [lsort -real -index 0 $crossing_hold] 0 19] {
    lassign $entry slack endpoint from
    report_checks -path_delay min -from [get_clocks $from] -to [sta::find_pin $endpoint] \
      -fields {slew cap fanout} -digits 3 >> $out/phase_crossings.rpt
  }
}

# Close with the verdict, which the driver reads
if {[llength $failures]} {
  say "status FAIL ([llength $failures] failures, [elapsed])"
  exit 1
}
say "status PASS ([elapsed])"
exit 0
