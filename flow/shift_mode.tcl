# The flow's own session leaves scan_en free, but only the shift mode opens
# every clock gate and passes each reset around its synchronizer, so hold is
# repaired once more with the shift constraints loaded, and the functional
# ones are then read again.
# Extracted parasitics stay loaded when the constraints change, so "spef"
# estimates nothing.
proc repair_shift_hold {parasitics {margin ""}} {
  if {$margin eq ""} {
    set margin $::env(HOLD_SLACK_MARGIN)
  }
  set ::clock_tree_built 1
  source $::env(SHIFT_SDC)
  if {$parasitics ne "spef"} {
    estimate_parasitics -$parasitics
  }
  report_worst_slack -min
  repair_timing -hold -hold_margin $margin -verbose
  unset_case_analysis [get_ports {scan_en test_mode rst_n reg_rst_n}]
  source $::env(CLOCK_TREE_SDC)
  if {$parasitics ne "spef"} {
    estimate_parasitics -$parasitics
  }
}
