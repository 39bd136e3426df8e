# Timing ECO on the closed database: the last setup misses of the closure
# round, fixed by threshold voltage only (flow/vt_swap.tcl), so that no cell
# moves and no wire changes. It reads the closure round's database and the
# flow's extraction of it, which timed the derivative's closure round to the
# same slack as sign-off (run closure_l4_f: -0.82 ps on both), and writes
# 6_1_fill.odb of its own flow variant, from which the flow writes the final
# views again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_vt_in.odb 5_vt_in.sdc
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
source $::env(VIA_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
read_spef -corner slow $::env(VT_SPEF)
read_spef -corner fast $::env(VT_SPEF)
report_worst_slack -max
report_worst_slack -min

source $::env(VT_SWAP_TCL)
repair_setup_vt $::env(VT_SETUP_MARGIN) $::env(VT_HOLD_MARGIN) $::env(DONT_USE_CELLS) 200

report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
