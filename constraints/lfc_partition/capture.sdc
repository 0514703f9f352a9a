# Partition scan capture mode

# Launch and capture pulses come at the core period
create_clock -name clk -period 9.708 [get_ports clk]
source constraints/lfc_partition/margins.sdc

# Put the ring flops on clk through the test clock mux and bypass the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# Hold ring_clk still, since the test clock mux leaves it unused
set_case_analysis 0 [get_ports ring_clk]

# Hold both resets inactive, as the tester does, because the bypass takes each port
# straight to the reset pins of its flops
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Select the functional data inputs, which capture the response
set_case_analysis 0 [get_ports scan_en]

# Ports, with the ring ports on clk as the ring flops are
set ring_port_clocks clk
source constraints/lfc_partition/ports.sdc
source constraints/lfc_partition/static.sdc
