# Partition scan capture mode

# Launch and capture pulses come at the core period
create_clock -name clk -period 9.708 [get_ports clk]
source constraints/lfc_partition/margins.sdc

# Put the ring flops on clk through the test clock mux and bypass the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# Select the functional data inputs, which capture the response
set_case_analysis 0 [get_ports scan_en]

# Ports, with the ring ports on clk as the ring flops are
set ring_port_clocks clk
source constraints/lfc_partition/ports.sdc
