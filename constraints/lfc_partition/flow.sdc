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
source constraints/lfc_partition/static.sdc

# The test clock mux gives the ring flops one clock at a time, and the ring ports always run
# on the same clock as those flops. Cut the port paths that would need both at once, because
# their ring_clk budget of 37.5 ns cannot fit in the 9.708 ns bound of a crossing.
# The same holds the other way round: ring flops on ring_clk see the ring ports on ring_clk.
set_false_path -from [get_clocks ring_clk] -through $ring_ports_in -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through $ring_ports_in -to [get_clocks ring_clk]
set_false_path -from [get_clocks clk] -through $ring_ports_out -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through $ring_ports_out -to [get_clocks clk]

# In test mode the reset synchronizers pass rst_n and ring_rst_n straight to every flop. The
# tester holds both high through shift and capture, and in functional mode the synchronizers
# take their release asynchronously, so neither port has a path to time.
set_false_path -from [get_ports {rst_n ring_rst_n}]
