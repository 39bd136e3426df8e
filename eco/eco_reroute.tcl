source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_placed.odb 5_eco_placed.sdc
source $::env(VIA_RC_TCL)
if {[file exists $::env(PLATFORM_DIR)/fastroute.tcl]} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)

# every signal net again on the ECO's placement
set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    $net clearGuides
  }
}
puts "eco: $destroyed signal wires destroyed"
file delete -force $::env(REPORTS_DIR)/eco_drc.rpt
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
set ::eco_strict_route 0
source $::env(ECO_DIR)/eco_finish.tcl
