# Constraint check of one mode

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)
set mode $::env(CHECK_MODE)
set failed 0

# Read the constraints and keep what the reader says. Any warning fails the mode, because a
# name that matches nothing is only a warning to the timer.
utl::teeStringBegin
set read_error [catch { read_sdc $::env(CHECK_SDC) } message]
set said [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR) } $said]
if { $read_error } {
  puts "check_constraints: $mode: FAIL, reading $::env(CHECK_SDC) stopped: $message"
  exit 1
}
if { $warnings } {
  puts "check_constraints: $mode: FAIL, $warnings warnings while reading the constraints"
  set failed 1
} else {
  puts "check_constraints: $mode: the constraints read without a warning"
}

# List endpoints without a required time, ports without a delay, unclocked registers and
# loops. Two clocks on one register are expected where the test clock mux joins them.
set problems [sta::check_timing_cmd 1 1 0 1 1 1 1]
foreach problem $problems {
  set objects [lrange $problem 1 end]
  puts "check_constraints: $mode: FAIL, [lindex $problem 0]"
  foreach object [lrange $objects 0 19] {
    puts "  $object"
  }
  if { [llength $objects] > 20 } {
    puts "  and [expr { [llength $objects] - 20 }] more"
  }
  set failed 1
}
if { ![llength $problems] } {
  puts "check_constraints: $mode: every endpoint and port is constrained"
}

if { $failed } {
  exit 1
}
puts "check_constraints: $mode: pass"
