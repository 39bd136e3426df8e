# constraints against the built tree
# SDC_FILE is gone by this stage, so the flow passes the path as
# CLOCK_TREE_SDC.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement
report_clock_skew

# chains by leaf group
source $::env(SCAN_RESTITCH_TCL)
write_db $::env(RESULTS_DIR)/4_0_restitched.odb
estimate_parasitics -placement

# setup and hold repair at both corners
repair_timing_helper

# hold in the shift mode
source $::env(SHIFT_MODE_TCL)
repair_shift_hold placement

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
