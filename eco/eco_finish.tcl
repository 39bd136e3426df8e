# An incremental route that leaves violations fails here, so that make routes
# every net again. After that full route the database is written anyway, and
# sign-off judges the violations.
set violations 0
if {[file exists $::env(REPORTS_DIR)/eco_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
if {$violations > 0 && $::eco_strict_route} {
  utl::error FLW 932 "eco: detailed routing left $violations violations, see $::env(REPORTS_DIR)/eco_drc.rpt"
}
if {$violations > 0} {
  utl::warn FLW 933 "eco: detailed routing left $violations violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
