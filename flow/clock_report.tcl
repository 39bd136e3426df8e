# latest clock path at SS, stage by stage, for the run record
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
source $::env(VIA_RC_TCL)
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

set latest ""
set latest_arrival 0
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![string match SDFH* [get_property $cell ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $latest_arrival} {
    set latest $cell
    set latest_arrival $arrival
  }
}
puts "latest register [get_full_name $latest], clock arrival [format %.1f $latest_arrival] ps"
report_checks -path_delay max -to [get_pins -of_objects $latest -filter "name == D"] -corner slow \
  -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1
