# Partition power grid

# Supply nets, the banks' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid: rails, Metal5 straps over the logic and the TopMetal1 straps that are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 45.36 -offset 24.57
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Bank grid: Metal5 stripes across the banks' upright Metal4 supply pins. A pitch of 20 um
# puts a stripe over the short VDD! pins that stand in the 38.8 um next to the pin edge.
define_pdn_grid -macro -name bank -cells $::env(BANK_MASTER) -voltage_domains CORE
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
