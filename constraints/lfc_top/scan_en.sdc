# Transitions of scan_en

# Only flat timing reads this file. Every sign-off mode holds scan_en constant, so here it is
# free and timed as the scan procedure changes it (test description, Capture): it falls and
# rises only in a cycle in which scan_phase is 0, within a window after the rising edge of clk
# at the port.

# Test mode, with the ring clock mux on the phases as in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports ring_clk]

# Core clock, which runs the phase counter and the scan_en sampling
create_clock -name clk -period 9.708 [get_ports clk]

# Shift phases, as in the shift mode. Phase k rises k core cycles after phase 0. The capture
# pulses pass the same gates and trees, so a flop's phase clock also carries its capture pulses.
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

# Margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.0 [current_design]

# Change window of the procedure, from the rising edge of clk at the port, at which the tester
# times it. These are the test description's figures.
set scan_en_earliest 0.0
set scan_en_latest 3.9
set_input_delay -clock clk -max $scan_en_latest [get_ports scan_en]
set_input_delay -clock clk -min $scan_en_earliest [get_ports scan_en]

# The phase gates and scan_en_sampled keep one core cycle. Gate 0 must take a fall before the
# edge that ends the cycle, or phase 0 shifts once more, and a rise, or phase 0 misses its first
# shift. The sampling flop must take either change on that edge, or the capture pulses come a
# cycle late. Gates 1 to 3 would have up to three cycles more, but they stand beside gate 0.

# After a rise, phase k pulses first on the (k+1)th rising edge of clk, because the change is
# made in the cycle in which scan_phase is 0. Give each phase's scan enables that many cycles,
# and keep hold on the edge that starts the cycle.
for {set k 1} {$k < 4} {incr k} {
  set_multicycle_path -setup -start [expr {$k + 1}] -rise_from [get_ports scan_en] -to [get_clocks shift_clk$k]
  set_multicycle_path -hold -start $k -rise_from [get_ports scan_en] -to [get_clocks shift_clk$k]
}

# After a fall, no phase pulses until the launch pulse on the third rising edge of clk, which
# every phase receives. Give every phase three cycles, and keep hold on the edge that starts
# the cycle, which is the last shift edge of phase 3.
set_multicycle_path -setup -start 3 -fall_from [get_ports scan_en] -to [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]
set_multicycle_path -hold -start 2 -fall_from [get_ports scan_en] -to [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]
