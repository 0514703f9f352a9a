# Block constraints for the timing views

# Clocks only. The chip level applies its own derates, margins, drivers and loads, and a
# driving cell here would be counted into every arc of the model.
create_clock -name clk -period 9.708 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
create_clock -name jtag_tck -period 40.0 [get_ports jtag_tck]
