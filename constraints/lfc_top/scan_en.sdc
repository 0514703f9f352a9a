# Transitions of scan_en

# Only flat timing reads this file. Every sign-off mode holds scan_en constant, so here it is
# free and timed as the scan procedure changes it (test description, Timing of scan_en): it
# falls and rises only in a cycle in which scan_phase is 0, within a window after the rising
# edge of clk at the port.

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
# times it: from 3.7 ns after that edge to 4.0 ns before the next one. These are the test
# description's figures.
set scan_en_earliest 3.7
set scan_en_latest [expr {9.708 - 4.0}]
set_input_delay -clock clk -max $scan_en_latest [get_ports scan_en]
set_input_delay -clock clk -min $scan_en_earliest [get_ports scan_en]

# Cycles of the procedure. scan_en changes only in the cycle that begins with the shift edge of
# phase 3, where scan_phase turns 0. Counting that rising edge of clk as edge 0, the slot of
# phase k is edge k - 3 before the change and edge k + 1 after it. Gate k opens in its slot
# while scan_en is 1, and in the capture window, on edges 3 and 4 after a fall, while it is 0.
# The table gives the first edge that must see the new value (setup) and the last edge that
# must still see the old one (hold):
# - after a rise, gate k must open in its slot, where phase k's flops shift
# - after a fall, gate k must stay closed in its slot and open for both capture pulses, which
#   only the new value does outside its own slot: first on edge 1, 2, 4 and 3 for gates 0 to 3
# - after a fall, no flop pulses before the launch on edge 3
# - gate k must keep the old value in its slot before the change, and so must phase k's flops
#   before a fall. Before a rise the flops pulsed last on the capture edge, edge -4.
# - scan_en_sampled samples on every edge, so it keeps one cycle for setup and edge 0 for hold
#   endpoints  rise setup  rise hold  fall setup  fall hold
set scan_en_cycles {
  gate0        1           -3         1           -3
  gate1        2           -2         2           -2
  gate2        3           -1         4           -1
  gate3        4            0         3            0
  phase0       1           -4         3           -3
  phase1       2           -4         3           -2
  phase2       3           -4         3           -1
  phase3       4           -4         3            0
}

# Set each endpoint's cycles. A phase stands for every endpoint on its clock, the scan enables,
# the flops' data inputs and the SRAM pins that scan_en reaches, since each of them takes the
# capture pulses and shifts or stops with its phase. The hold multiplier counts from the setup
# edge, so it is the setup cycles less one less the hold edge.
set gate_enables {}
foreach pin [get_pins */GATE] {
  if {[regexp {u_scan_clocks\.g_phase\[([0-3])\]\.u_gate\.u_gate/GATE$} [get_full_name $pin] -> k]} {
    dict lappend gate_enables $k [get_full_name $pin]
  }
}
foreach {endpoints rise_setup rise_hold fall_setup fall_hold} $scan_en_cycles {
  regexp {^(gate|phase)([0-3])$} $endpoints -> what k
  if {$what eq "gate"} {
    set to [get_pins [dict get $gate_enables $k]]
  } else {
    set to [get_clocks shift_clk$k]
  }
  foreach {transition setup hold} [list rise $rise_setup $rise_hold fall $fall_setup $fall_hold] {
    if {$setup != 1} {
      set_multicycle_path -setup -start $setup -${transition}_from [get_ports scan_en] -to $to
    }
    if {$setup - 1 - $hold != 0} {
      set_multicycle_path -hold -start [expr {$setup - 1 - $hold}] -${transition}_from [get_ports scan_en] -to $to
    }
  }
}
