# Partition constraints for implementation

# Clocks of every mode at their fastest. Test controls stay free, so that both clocks reach
# the ring flops and shift paths get hold repair, while the sign-off modes hold them fixed.
create_clock -name clk -period 9.708 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
source constraints/lfc_partition/margins.sdc

# Ports and crossings, with the ring ports on both clocks
set ring_port_clocks {ring_clk clk}
source constraints/lfc_partition/ports.sdc
source constraints/lfc_partition/crossings.sdc
