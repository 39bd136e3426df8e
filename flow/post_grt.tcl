# hold in the shift mode with global-route parasitics
source $::env(SHIFT_MODE_TCL)
global_route -start_incremental
repair_shift_hold global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
