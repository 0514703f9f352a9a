# Partition scan shift mode

# The clock pin carries the partition's shift phase: four core periods, with the high time of clk
create_clock -name clk -period 38.832 -waveform {0 4.854} [get_ports clk]
source constraints/lfc_partition/margins.sdc

# Put the ring flops on clk through the test clock mux and bypass the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# Hold ring_clk still, since the test clock mux leaves it unused
set_case_analysis 0 [get_ports ring_clk]

# Hold both resets inactive, as the tester does, because the bypass takes each port
# straight to the reset pins of its flops
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Select the scan inputs of every flop, as the tester does while shifting
set_case_analysis 1 [get_ports scan_en]

# Ports, with the ring ports on clk as the ring flops are
set ring_port_clocks clk
source constraints/lfc_partition/ports.sdc
source constraints/lfc_partition/static.sdc
