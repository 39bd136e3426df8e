# core clock, ps
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins
# in shift mode every scan flop takes SI, every clock gate is open and each
# reset bypasses its synchronizer
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# resets
# the tester holds both resets inactive while the chains shift, so that no
# reset bypass disturbs a chain
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have a typical view only
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeram7_256x34} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}

# boundary, fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set register_arrival [at_mean_arrival reg_clk]

# ingress, return and egress
set core_inputs [get_ports {ing*_valid ing*_desc* ret_valid ret_desc* egr*_ready}]
set core_outputs [get_ports {ing*_ready ret_ready egr*_valid egr*_copy*}]
set_input_delay {*}$core_arrival -max 4000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 4000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_arrival -max 4000 $register_inputs
set_input_delay {*}$register_arrival -min 0 $register_inputs
set_output_delay {*}$register_arrival -max 4000 $register_outputs
set_output_delay {*}$register_arrival -min 0 $register_outputs

# scan ports, the last chain holds the register port flops
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_arrival -max 4000 [get_ports $core_scan_inputs]
set_input_delay {*}$core_arrival -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_arrival -max 4000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_arrival -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$register_arrival -max 4000 [get_ports {scan_in[31]}]
set_input_delay {*}$register_arrival -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$register_arrival -max 4000 [get_ports {scan_out[31]}]
set_output_delay {*}$register_arrival -min 0 [get_ports {scan_out[31]}]

# register handshake
# The request and acknowledge levels pass two-flop synchronizers and the access
# and response words are held while they are sampled, so every path between
# the clocks is bounded to one core period and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
