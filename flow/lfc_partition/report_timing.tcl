# Partition timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_SOURCE).odb $::env(REPORT_SOURCE).sdc
estimate_parasitics -placement

# Name a register group by its instance name without bit indices and the flop suffix
proc register_group {pin} {
  if { [get_property $pin is_port] } {
    return "port [get_full_name $pin]"
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  regsub {\$_[A-Z0-9_]+$} $name {} name
  return $name
}

# Count the logic levels of a path, leaving out buffers and inverters
proc logic_depth {path} {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { ![regexp {_(buf|inv|dlygate)} $cell] } {
      incr depth
    }
  }
  return $depth
}

puts "Slow corner setup"
report_wns -digits 3
report_tns -digits 3

# Group the failing endpoints by their start and end registers
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack -slack_max 0.0] {
  set slack [get_property $path slack]
  set key "[register_group [get_property $path startpoint]] -> [register_group [get_property $path endpoint]]"
  if { ![dict exists $worst $key] } {
    dict set worst $key [list $slack 0 [logic_depth $path]]
  }
  dict set worst $key [lreplace [dict get $worst $key] 1 1 [expr { [lindex [dict get $worst $key] 1] + 1 }]]
}
puts "\nFailing endpoints by register group: worst slack, endpoints, logic depth"
dict for {key value} $worst {
  puts [format "%8.3f %6d %4d  %s" {*}$value $key]
}

puts "\nWorst paths"
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3

# Bank read paths: clock to output into the capture registers
set banks [get_cells -filter "ref_name == $::env(BANK_MASTER)" *]
puts "\nBank read paths"
report_checks -path_delay max -from [get_pins -of_objects $banks -filter "name == A_CLK"] -group_path_count 4 \
  -format end -digits 3
report_checks -path_delay max -from [get_pins -of_objects $banks -filter "name == A_CLK"] -digits 3

# Bank inputs, which lose the clock advance of the banks
puts "\nBank input paths"
report_checks -path_delay max -to $banks -group_path_count 8 -format end -digits 3
report_checks -path_delay max -to $banks -digits 3
