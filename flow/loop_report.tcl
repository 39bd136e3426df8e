source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LOOP_STAGE)
load_design $stage.odb $stage.sdc
set reports $::env(REPORTS_DIR)
# after the tree the clocks are propagated
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

# the reserve loop, from the context ready flags through the allocator's take
# count to each lane's issue gate
estimate_parasitics -placement
set ready [get_pins u_residue_store/g_context*ready_q*/CLK]
set take [get_pins -of_objects [get_cells u_handle_alloc/*] -filter "direction == output"]
set gates {}
foreach cell [get_cells g_lane*u_lane/u_issue_gate.u_cell] {
  lappend gates [get_full_name $cell]
}
# per lane: the worst path into the issue gate, then the ready flag's path,
# over the gate and its clones once the tree is built
file delete $reports/${stage}_loop.txt
foreach lane [lsort -dictionary $gates] {
  report_checks -path_delay max -to [get_pins $lane*/ENA] -format end -digits 1 >> $reports/${stage}_loop.txt
  report_checks -path_delay max -from $ready -through $take -to [get_pins $lane*/ENA] -format end -digits 1 >> $reports/${stage}_loop.txt
}
report_checks -path_delay max -to [get_pins g_lane*u_lane/u_issue_gate.u_cell*/ENA] \
  -group_path_count 4 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stage}_loop.rpt
