# Partition functional mode

# Clocks
create_clock -name clk -period 9.708 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
source constraints/lfc_partition/margins.sdc

# Keep the ring flops on ring_clk and the resets synchronized, as in normal operation
set_case_analysis 0 [get_ports test_mode]

# Select the flops' functional data inputs, as in normal operation
set_case_analysis 0 [get_ports scan_en]

# Ports and crossings
set ring_port_clocks ring_clk
source constraints/lfc_partition/ports.sdc
source constraints/lfc_partition/crossings.sdc
source constraints/lfc_partition/static.sdc
source constraints/lfc_partition/ring_bounds.sdc
