# Functional mode

# Hold scan off, so that every phase gate passes the core clock and the ring clock mux passes ring_clk
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Cut the ring clock mux's phase input. test_mode low selects ring_clk, but the mux's Liberty
# puts no condition on its arcs, so the timer would otherwise clock the top's ring node on clk too.
set_disable_timing -from A1 -to X [get_cells u_ring_clock_mux.u_mux]

# Core clock
create_clock -name clk -period 9.708 [get_ports clk]

# Register ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# JTAG test clock
create_clock -name jtag_tck -period 40.0 [get_ports jtag_tck]

# Margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Limit slew on every net, as the flow does. The partitions' views set no limit on their pins,
# so without this the links to them are held only to the cells' 2.5 ns.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# Pixel streams, coded stream and motion words
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {pix*_valid pix*_data[*] pix*_first coded_ready motion_valid motion_data[*]}]
set core_outputs [get_ports {pix*_ready coded_valid coded_data[*] coded_last motion_ready}]
set_input_delay {*}$core_clock -max 3.9 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 4.4 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Scan phase, a core clock output in every mode
set_output_delay {*}$core_clock -max 4.4 [get_ports {scan_phase[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_phase[*]}]

# Scan chains, still constrained here because the partition's timing model does not see scan_en held low
set_input_delay {*}$core_clock -max 3.9 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 4.4 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
# Bound the scan inputs to one shift period and drop setup on the scan outputs, whose chains
# cross up to 12 mm of the strip. The tester drives scan_in and strobes scan_out only in shift
# (interface, Scan access), where each chain is timed against its own phase, and with scan_en
# low no scan input is selected. A bound rather than a false path on scan_in keeps its paths
# into the partitions' ring-domain flops, which start some chains, a bounded crossing. Hold
# stays checked.
set_max_delay 38.832 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Register ring
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 20.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_clock -max 20.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# JTAG, with jtag_tdo launched on the falling edge of jtag_tck and sampled on the rising one
set jtag_clock [at_mean_arrival jtag_tck]
set_input_delay {*}$jtag_clock -max 16.0 [get_ports {jtag_tdi jtag_tms}]
set_input_delay {*}$jtag_clock -min 0.0 [get_ports {jtag_tdi jtag_tms}]
set_output_delay {*}$jtag_clock -max 16.0 [get_ports jtag_tdo]
set_output_delay {*}$jtag_clock -min 0.0 [get_ports jtag_tdo]

# Asynchronous resets
# Start each reset on the clock of the domain that it releases, at no delay, so that every path
# from it has a start. The bound below takes the place of the clock check. The delay counts from
# the clock's edge at the port and not from the registers' arrival, because the bound runs from
# the port and a release reaches the registers only through synchronizers.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set_input_delay -clock jtag_tck 0.0 [get_ports jtag_trst_n]
# Bound each reset from its port to one core period: they are asserted at any time and released through synchronizers
set_max_delay 9.708 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n jtag_trst_n}]
# Drop hold on the resets, whose release is synchronized at every register that it reaches
set_false_path -hold -from [get_ports {rst_n ring_rst_n jtag_trst_n}]

# Ring and core crossings
# Bound ring to core paths to one core period, since they pass two-flop synchronizers or handshakes held stable
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold between the asynchronous ring and core clocks, which the bound above replaces
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring ports and partitions 0 and 3
# Bound the ring ports' paths to and from the other clock by one ring period. The partitions'
# views also check their ring pins on clk, because the partition's own clock mux puts its ring
# flops on clk in test mode, and the ports' 20 ns budget would leave a core period negative.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {ring_in_data[*] ring_in_valid}] -to [get_clocks clk]
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk] -to [get_ports {ring_out_data[*] ring_out_valid}]

# JTAG and core crossings
# Bound JTAG to core paths to one core period, since they pass two-flop synchronizers or handshakes held stable
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
# Drop hold between the asynchronous JTAG and core clocks, which the bound above replaces
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
