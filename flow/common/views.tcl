# Timing and abstract views of a level

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Write one corner per session, because with several corners loaded every view gets the
# slow corner's clock-to-output
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "views need exactly one corner, not '$corner'"
}
file mkdir $::env(VIEWS_DIR)

# Time the built tree, so that the model carries the partition's insertion delay
set source $::env(VIEW_SOURCE)
if { $source ne "3_place" } {
  set_propagated_clock [all_clocks]
}

# Take the routed database's extracted parasitics, and estimate them before routing
if { $source eq "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "Wrote $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib"

# Write the abstract with the slow corner
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
  puts "Wrote $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef"

  # Hand the layout, netlist and parasitics of a routed level on with its views
  if { $source eq "6_final" } {
    foreach suffix {gds v spef} {
      file copy -force $::env(RESULTS_DIR)/6_final.$suffix $::env(VIEWS_DIR)/$::env(DESIGN_NAME).$suffix
    }
  } else {
    file delete $::env(VIEWS_DIR)/$::env(DESIGN_NAME).gds
  }
}
