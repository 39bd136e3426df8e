source [file join [file dirname [info script]] handoff_load.tcl]
set out $::env(HANDOFF_OUT)

# functional constraints as sign-off reads them, on the extracted block
read_parasitics $corners
set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) 0
read_sdc $::env(HANDOFF_FUNC_SDC)
write_sdc -no_timestamp $out/func_resolved.sdc

# the register that sign-off took for each clock's mean arrival
proc reference {clock} {
  foreach key [array names ::clock_arrival::chosen $clock,*] {
    set pin [sta::get_full_name $::clock_arrival::chosen($key)]
    return "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  }
  return "\[list -clock $clock\]"
}

set text {# written by flow/handoff_sdc.tcl from the block's functional constraints,
# with the reference registers of @SOURCE@

# core clock, ps
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock, asynchronous to clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# the block is delivered with its clock tree
set_propagated_clock [all_clocks]

# test pins
# Both are held low in functional operation. With test_mode low each reset
# passes its synchronizer, and with scan_en low the scan flops take D and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their delays carry a further 10%.
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeram7_256x34} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}

# boundary, fF
# Every port is budgeted with this driver and load.
@DRIVER@
set_load 10 [all_outputs]

# Port delays are the time outside the block, counted from the mean arrival
# of the clock at the block's registers. The register nearest that mean at
# every corner stands in for it. The minimum outside delay is zero, so the
# block meets hold against a neighbour's flop right at the pin.
set core_arrival @CORE_ARRIVAL@
set register_arrival @REGISTER_ARRIVAL@

# ingress
# The specification gives the ingress pipelines 500 ps of the cycle, which
# leaves the block 576 ps after the setup uncertainty, from the pins to the
# ingress queues and from the ready flops to the pins.
set ingress_inputs [get_ports {ing*_valid ing*_desc*}]
set ingress_outputs [get_ports ing*_ready]
set_input_delay {*}$core_arrival -max 500 $ingress_inputs
set_input_delay {*}$core_arrival -min 0 $ingress_inputs
set_output_delay {*}$core_arrival -max 500 $ingress_outputs
set_output_delay {*}$core_arrival -min 0 $ingress_outputs

# return
# The specification gives the recirculation path 610 ps, which leaves the
# block 466 ps to and from the return register at the east edge.
set return_inputs [get_ports {ret_valid ret_desc*}]
set return_outputs [get_ports ret_ready]
set_input_delay {*}$core_arrival -max 610 $return_inputs
set_input_delay {*}$core_arrival -min 0 $return_inputs
set_output_delay {*}$core_arrival -max 610 $return_outputs
set_output_delay {*}$core_arrival -min 0 $return_outputs

# egress
# The specification gives the egress pipelines 445 ps, which leaves the block
# 631 ps from the egress output registers and from the ready pins.
set egress_inputs [get_ports egr*_ready]
set egress_outputs [get_ports {egr*_valid egr*_copy*}]
set_input_delay {*}$core_arrival -max 445 $egress_inputs
set_input_delay {*}$core_arrival -min 0 $egress_inputs
set_output_delay {*}$core_arrival -max 445 $egress_outputs
set_output_delay {*}$core_arrival -min 0 $egress_outputs

# register port
# The specification gives the register port's master 4 ns of the 10 ns
# reg_clk cycle, which leaves the block 5.7 ns.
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

# Each reset asserts asynchronously and is released through a two-flop
# synchronizer, so it is bounded to one core period and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# scan ports
# The chains do not shift in functional operation. The scan ports keep the
# clock of their chain, and the last chain holds the register port flops.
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

# scan_en is held low, so the scan inputs reach no flop and the scan outputs
# carry nothing that a tester reads in this mode
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# register handshake
# The request and acknowledge levels pass two-flop synchronizers and the access
# and response words are held while they are sampled, so every path between
# the clocks is bounded to one core period and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
}

set arrivals [list @CORE_ARRIVAL@ [reference clk] @REGISTER_ARRIVAL@ [reference reg_clk] @SOURCE@ $::env(HANDOFF_SOURCE)]
set driver "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y \[all_inputs\]"
set file [open $out/mcs.sdc w]
puts -nonewline $file [string map [concat $arrivals [list @DRIVER@ $driver]] $text]
close $file

# write_timing_model adds the driver's delay to every arc, so the models are
# written without it
set file [open $out/model.sdc w]
puts -nonewline $file [string map [concat $arrivals [list @DRIVER@ "# no driving cell for the timing models"]] $text]
close $file
puts "handoff: wrote $out/mcs.sdc and $out/model.sdc"
