# constraints against the built tree
# SDC_FILE is gone by this stage, so the flow passes the path as
# CLOCK_TREE_SDC.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement
report_clock_skew

# setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
