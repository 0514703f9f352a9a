# Scan shift mode

# Shift: the phase gates pass one core cycle in four, and the ring clock mux takes phase 3
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold ring_clk still: in test mode every ring flop runs on the core clock or its phase, and the partitions' ring clock pins would otherwise be unclocked
set_case_analysis 0 [get_ports ring_clk]

# Core clock, which runs the phase counter
create_clock -name clk -period 9.708 [get_ports clk]

# Shift phases
# Gate k passes the core clock when the counter equals k, so phase k rises k core cycles after phase 0,
# with the high time of clk. The gate's only arc to GCLK is from CLK, so the latency follows the clock.
# The tree builder copies a gate that clocks both macros and registers (clone_N_ before its name),
# so each phase is created on every copy of its gate, found by name among the gate outputs.
set phase_gates {}
foreach pin [get_pins */GCLK] {
  if {[regexp {u_scan_clocks\.g_phase\[([0-3])\]\.u_gate\.u_gate/GCLK$} [get_full_name $pin] -> k]} {
    dict lappend phase_gates $k [get_full_name $pin]
  }
}
for {set k 0} {$k < 4} {incr k} {
  set first [expr {1 + 2 * $k}]
  create_generated_clock -name shift_clk$k -source [get_ports clk] -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] \
    [get_pins [dict get $phase_gates $k]]
}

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

# Pixel streams, coded stream, motion words and the register ring. The tester holds the
# functional inputs still while shifting and ignores the functional outputs, so they are timed
# against phase 0, which opens each shift cycle. Every later phase then has one core cycle or
# more, and the ports keep their hold checks.
set shift_cycle [at_mean_arrival shift_clk0]
set core_inputs [get_ports {pix*_valid pix*_data[*] pix*_first coded_ready motion_valid motion_data[*] ring_in_data[*] ring_in_valid}]
set core_outputs [get_ports {pix*_ready coded_valid coded_data[*] coded_last motion_ready ring_out_data[*] ring_out_valid}]
set_input_delay {*}$shift_cycle -max 3.9 $core_inputs
set_input_delay {*}$shift_cycle -min 0.0 $core_inputs
set_output_delay {*}$shift_cycle -max 4.4 $core_outputs
set_output_delay {*}$shift_cycle -min 0.0 $core_outputs

# Scan phase, which tells the tester the phase of the next core clock edge
set core_clock [at_mean_arrival clk]
set_output_delay {*}$core_clock -max 4.4 [get_ports {scan_phase[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_phase[*]}]

# Scan chains, each against its own phase: chains 4k to 4k+3 (partition k) and chain 16+k (top)
# A scan input may change from the phase edge on and settles 3.9 ns after the core clock edge two cycles later,
# since it must not change in the cycle before the phase's next edge. A scan output is strobed 4.4 ns before the
# end of the cycle before that edge, one core cycle ahead of the next shift clock edge.
for {set k 0} {$k < 4} {incr k} {
  set phase [at_mean_arrival shift_clk$k]
  set chains [list [expr {4 * $k}] [expr {4 * $k + 1}] [expr {4 * $k + 2}] [expr {4 * $k + 3}] [expr {16 + $k}]]
  set inputs [get_ports [lmap chain $chains { string cat "scan_in\[" $chain "\]" }]]
  set outputs [get_ports [lmap chain $chains { string cat "scan_out\[" $chain "\]" }]]
  set_input_delay {*}$phase -max [expr {2 * 9.708 + 3.9}] $inputs
  set_input_delay {*}$phase -min 0.0 $inputs
  set_output_delay {*}$phase -max [expr {9.708 + 4.4}] $outputs
  set_output_delay {*}$phase -min 0.0 $outputs
}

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
# Drop hold on the resets, which the tester changes only with the shift clocks stopped
set_false_path -hold -from [get_ports {rst_n ring_rst_n jtag_trst_n}]

# JTAG and BIST controller crossings, the controller being on phase 3
# Bound JTAG to controller paths to one core period, since they pass two-flop synchronizers or handshakes held stable
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks shift_clk3]
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks shift_clk3] -to [get_clocks jtag_tck]
# Drop hold between the asynchronous JTAG clock and phase 3, which the bound above replaces
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks shift_clk3]
set_false_path -hold -from [get_clocks shift_clk3] -to [get_clocks jtag_tck]
