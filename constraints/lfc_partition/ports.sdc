# Partition port budgets

# Drivers and loads at the pins
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Every partition port but mot_req_ready is registered inside, so the partition keeps a
# quarter of the cycle next to its pins and leaves three quarters to the wire between the top
# and the partition.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set core_outside [expr { 0.75 * [get_property [get_clocks clk] period] }]

# Pixel stream
set_input_delay {*}$core_edge -max $core_outside [get_ports {pix_valid pix_first pix_data[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {pix_valid pix_first pix_data[*]}]
set_output_delay {*}$core_edge -max $core_outside [get_ports pix_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports pix_ready]

# Coded stream to the merger
set_input_delay {*}$core_edge -max $core_outside [get_ports code_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports code_ready]
set_output_delay {*}$core_edge -max $core_outside [get_ports {code_valid code_last code_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {code_valid code_last code_data[*]}]

# Motion requests and answers. The request ready is not registered here: it takes a request
# and moves the answer count in the same cycle, through five levels of logic that missed a
# quarter cycle by 0.23 ns after routing. It comes from a register of the motion unit, so it
# gets half the cycle on each side.
set_input_delay {*}$core_edge -max $core_outside [get_ports {mot_ans_*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {mot_ans_*}]
set_input_delay {*}$core_edge -max [expr { 0.5 * [get_property [get_clocks clk] period] }] [get_ports mot_req_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports mot_req_ready]
set_output_delay {*}$core_edge -max $core_outside [get_ports {mot_req_valid mot_req_azimuth[*] mot_req_rev[*] mot_req_word}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {mot_req_valid mot_req_azimuth[*] mot_req_rev[*] mot_req_word}]

# BIST handshake and core reset. The partition number is static and bounded in crossings.sdc.
set_input_delay {*}$core_edge -max $core_outside [get_ports {mbist_hold mbist_start rst_n}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {mbist_hold mbist_start rst_n}]
set_output_delay {*}$core_edge -max $core_outside [get_ports {mbist_idle mbist_done mbist_fail[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {mbist_idle mbist_done mbist_fail[*]}]

# Scan chains, which shift on the partition's clock pin
set_input_delay {*}$core_edge -max $core_outside [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max $core_outside [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# Test controls fan out to every flop through trees of their own, and at the top they cross
# up to 6 mm of the strip from their ports. Half the cycle goes to each side, since a whole
# cycle inside left the top 5.6 ns short on scan_en at u_part3.
set_input_delay {*}$core_edge -max [expr { 0.5 * [get_property [get_clocks clk] period] }] [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {test_mode scan_en}]

# Register ring, on each clock that the mode puts on the ring flops
set ring_ports_in [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set ring_ports_out [get_ports {ring_out_valid ring_out_data[*]}]
set add {}
foreach clock $ring_port_clocks {
  set ring_edge [at_mean_arrival $clock]
  set ring_outside [expr { 0.75 * [get_property [get_clocks $clock] period] }]
  set_input_delay {*}$ring_edge -max $ring_outside {*}$add $ring_ports_in
  set_input_delay {*}$ring_edge -min 0.0 {*}$add $ring_ports_in
  set_output_delay {*}$ring_edge -max $ring_outside {*}$add $ring_ports_out
  set_output_delay {*}$ring_edge -min 0.0 {*}$add $ring_ports_out
  set add -add_delay
}
