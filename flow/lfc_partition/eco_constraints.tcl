# Partition constraints for the routed-database repair

# Time rst_n and ring_rst_n into the reset synchronizers' own stages. flow.sdc cuts every path
# from both ports, because the test bypass takes them to every flop, but the functional mode
# of sign-off times their release into the synchronizers, and an unsized net there missed
# recovery by 0.21 ns (run 015).
set reset_ports [get_ports {rst_n ring_rst_n}]
set other_registers {}
set stages 0
foreach register [all_registers -cells] {
  if { [string match {u_*_reset.rst_stage*} [get_full_name $register]] } {
    incr stages
  } else {
    lappend other_registers $register
  }
}
unset_path_exceptions -from $reset_ports
set_false_path -from $reset_ports -to $other_registers
puts "ECO: reset ports timed into $stages synchronizer stages"
