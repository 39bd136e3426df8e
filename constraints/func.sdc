# The flow leaves scan_en free (SCAN_ENABLE_FREE=1), so that one session
# times both of its values and the shift paths get their hold repair.
set scan_enable_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]

# core clock, ps
create_clock -name clk -period 1111 [get_ports clk]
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
# in functional mode each reset passes its synchronizer
set_case_analysis 0 [get_ports test_mode]
if {!$scan_enable_free} {
  # in functional mode the scan flops take D and the clock gates follow
  # their enables
  set_case_analysis 0 [get_ports scan_en]
}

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

# ingress
set ingress_inputs [get_ports {ing*_valid ing*_desc*}]
set ingress_outputs [get_ports ing*_ready]
set_input_delay {*}$core_arrival -max 500 $ingress_inputs
set_input_delay {*}$core_arrival -min 0 $ingress_inputs
set_output_delay {*}$core_arrival -max 500 $ingress_outputs
set_output_delay {*}$core_arrival -min 0 $ingress_outputs

# return
set return_inputs [get_ports {ret_valid ret_desc*}]
set return_outputs [get_ports ret_ready]
set_input_delay {*}$core_arrival -max 610 $return_inputs
set_input_delay {*}$core_arrival -min 0 $return_inputs
set_output_delay {*}$core_arrival -max 610 $return_outputs
set_output_delay {*}$core_arrival -min 0 $return_outputs

# egress
set egress_inputs [get_ports egr*_ready]
set egress_outputs [get_ports {egr*_valid egr*_copy*}]
set_input_delay {*}$core_arrival -max 445 $egress_inputs
set_input_delay {*}$core_arrival -min 0 $egress_inputs
set_output_delay {*}$core_arrival -max 445 $egress_outputs
set_output_delay {*}$core_arrival -min 0 $egress_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_arrival -max 4000 $register_inputs
set_input_delay {*}$register_arrival -min 0 $register_inputs
set_output_delay {*}$register_arrival -max 4000 $register_outputs
set_output_delay {*}$register_arrival -min 0 $register_outputs

# resets, counted from the clock edge itself since the bound below ignores
# clock latency
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# Each reset pin reaches only the first flop of its synchronizer, which
# samples it on its own clock, so it is bounded to one core period and has no
# hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# scan ports, the last chain holds the register port flops
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_arrival 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_arrival 0 [get_ports $core_scan_outputs]
set_input_delay {*}$register_arrival 0 [get_ports {scan_in[31]}]
set_output_delay {*}$register_arrival 0 [get_ports {scan_out[31]}]

if {$scan_enable_free} {
  set_input_delay {*}$core_arrival 0 [get_ports scan_en]
} else {
  # scan_en is held low, so the scan inputs reach no flop and the scan outputs
  # carry nothing that a tester reads in this mode
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

# register handshake
# The request and acknowledge levels pass two-flop synchronizers and the access
# and response words are held while they are sampled, so every path between
# the clocks is bounded to one core period and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
