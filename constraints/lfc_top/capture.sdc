# Scan capture mode

# Capture: each phase gate passes the two capture pulses of clk, and the ring clock mux takes phase 3
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold ring_clk still: in test mode every ring flop runs on the core clock, and the partitions' ring clock pins would otherwise be unclocked
set_case_analysis 0 [get_ports ring_clk]

# Core clock, which every level receives as launch and capture pulses
create_clock -name clk -period 9.708 [get_ports clk]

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

# Pixel streams, coded stream, motion words and the register ring, driven and sampled on the core clock
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {pix*_valid pix*_data[*] pix*_first coded_ready motion_valid motion_data[*] ring_in_data[*] ring_in_valid}]
set core_outputs [get_ports {pix*_ready coded_valid coded_data[*] coded_last motion_ready ring_out_data[*] ring_out_valid}]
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
# Drop setup on the scan ports, whose chains cross up to 12 mm of the strip. The tester drives
# scan_in and strobes scan_out only in shift, where each chain is timed against its own phase,
# and with scan_en low no scan input is selected. Hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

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
set_input_delay -clock clk 0.0 [get_ports ring_rst_n]
set_input_delay -clock jtag_tck 0.0 [get_ports jtag_trst_n]
# Bound each reset from its port to one core period: the tester drives them directly, since test mode bypasses the synchronizers
set_max_delay 9.708 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n jtag_trst_n}]
# Drop hold on the resets, which the tester changes only between capture pulses
set_false_path -hold -from [get_ports {rst_n ring_rst_n jtag_trst_n}]

# JTAG and core crossings
# Bound JTAG to core paths to one core period, since they pass two-flop synchronizers or handshakes held stable
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
# Drop hold between the asynchronous JTAG and core clocks, which the bound above replaces
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
