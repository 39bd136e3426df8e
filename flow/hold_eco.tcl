# Hold ECO on a routed database, the last stage of each level: of the closure
# round at `mcs`, of the clock leaf ECO at `mcs_l4`. The closure round repairs hold
# on the extraction of the route before it and then routes the nets that it
# changed and every scan enable net again; that route moves the hold slack of
# some paths by more than the round's margin (run r12b: with 5 ps of margin,
# -1.3 ps was left in func at FF and -2.2 ps in shift at SS at `mcs`, and
# -4.4 ps at `mcs_l4`). This stage reads the extraction of its input, repairs
# hold only, in both modes and at both corners, with a margin wider than that
# move, legalizes the cells that it changed and routes their nets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_hold_in.odb 5_hold_in.sdc
# a level on the kit update takes its RC from there
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
source $::env(VIA_RC_TCL)
# a session of the flow's run target sets no dont_use of its own
set_dont_use $::env(DONT_USE_CELLS)
if {[file exists $::env(PLATFORM_DIR)/fastroute.tcl]} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}

set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
read_spef -corner slow $::env(CLOSURE_SPEF_SLOW)
read_spef -corner fast $::env(CLOSURE_SPEF_FAST)

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "hold eco: before"
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental

set margin $::env(HOLD_ECO_MARGIN)
repair_timing -hold -hold_margin $margin -verbose
source $::env(SHIFT_MODE_TCL)
repair_shift_hold spef $margin

# legalize the added cells only
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "hold eco: [llength $changed] cells added, resized or moved"
if {[llength $changed] > $::env(CLOSURE_INCREMENTAL_LIMIT)} {
  utl::error FLW 941 "hold eco: [llength $changed] changed cells, more than the incremental limit of $::env(CLOSURE_INCREMENTAL_LIMIT)"
}

# reroute the nets of the changed cells
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "hold eco: wires of $rerouted net pins destroyed"
global_route -end_incremental
# As in the closure round: every incremental route of this design stopped on
# scan enable pins of cells that it did not touch (DRT-1231, no access point)
# until those nets were routed again, so they are routed again from the start.
set enable_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      odb::dbWire_destroy [$net getWire]
      incr enable_nets
      break
    }
  }
}
puts "hold eco: wires of $enable_nets scan enable nets destroyed"
file delete -force $::env(REPORTS_DIR)/hold_eco_drc.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/hold_eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $::env(REPORTS_DIR)/hold_eco_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/hold_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
if {$violations > 0} {
  utl::error FLW 942 "hold eco: detailed routing left $violations violations, see $::env(REPORTS_DIR)/hold_eco_drc.rpt"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
