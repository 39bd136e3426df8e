# Closure round on the routed database. It reads the sign-off extraction of
# the routed design, repairs what the sign-off run found (slew, hold, the
# latest clock groups), legalizes the changed cells and routes only the nets
# that they touch. The result is written as 6_1_fill.odb of the closure
# variant, from which the flow writes the final views again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_closure_in.odb 5_closure_in.sdc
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

# The grid is built again from flow/pdn.tcl. Signals route on M2 to M7 and
# pdngen puts the grid below M8 back shape for shape (run route_grid2: 4,093,409
# shapes below M8, none added or lost), so a change of the grid above M7
# reaches a routed database without a new route.
pdngen -ripup
source $::env(PDN_TCL)
pdngen

# a level that asks for it writes the round's state after each step
# (flow/closure_digest.tcl), for comparing two rounds from one input
set digest [expr {[info exists ::env(CLOSURE_DIGEST)] && $::env(CLOSURE_DIGEST)}]
if {$digest} {
  source $::env(CLOSURE_DIGEST_TCL)
  closure_digest 0 loaded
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
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental

# a level that needs it moves its macro clock buffers beside supply stacks
if {[info exists ::env(CLOSURE_CLOCK_RAILS)] && $::env(CLOSURE_CLOCK_RAILS)} {
  source $::env(CLOSURE_CLOCK_RAILS_TCL)
  move_clock_buffers_to_stacks $block
  if {$digest} {
    closure_digest 1 clock_rails
  }
}

# latest clock groups
# A group whose latest flop is later than the target gets a stronger buffer
# above its leaves, which moves its flops earlier and narrows the tree.
set clock_target $::env(CLOSURE_CLOCK_TARGET)
set sizes $::env(CLOCK_BALANCE_SIZES)
set upsized 0
foreach group [get_cells clock_clk_1_*] {
  set latest 0
  set output [get_pins -of_objects $group -filter "direction == output"]
  foreach leaf_pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set leaf [get_cells -of_objects $leaf_pin]
    set leaf_output [get_pins -of_objects $leaf -filter "direction == output"]
    foreach sink [get_pins -of_objects [get_nets -of_objects $leaf_output] -filter "direction == input"] {
      set latest [expr {max($latest, [get_property $sink arrival_max_rise])}]
    }
  }
  if {$latest > $clock_target} {
    set inst [sta::sta_to_db_inst $group]
    set index [lsearch $sizes [[$inst getMaster] getName]]
    if {$index >= 0 && $index + 2 < [llength $sizes]} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 2}]]]
      incr upsized
    }
  }
}
puts "closure: $upsized buffers above late clock groups upsized"
if {$digest} {
  closure_digest 2 clock_upsize
}

# a level that needs it splits the loads of nets whose wire alone nears the
# slew limit, before repair_design buffers them at their drivers
if {[info exists ::env(CLOSURE_LOAD_SLEW)] && $::env(CLOSURE_LOAD_SLEW)} {
  source $::env(LOAD_SLEW_TCL)
  repair_load_slew $::env(CLOSURE_SLEW_MARGIN) BUFx6f_ASAP7_75t_R closure_load_slew 32 40
  if {$digest} {
    closure_digest 3 load_slew {cells nets}
  }
}

# slew, capacitance and hold at both corners
repair_design -slew_margin $::env(CLOSURE_SLEW_MARGIN) -cap_margin $::env(CLOSURE_SLEW_MARGIN) -verbose
source $::env(WIRE_SLEW_TCL)
repair_wire_slew $::env(CLOSURE_SLEW_MARGIN) BUFx4f_ASAP7_75t_R closure_wire_slew
if {$digest} {
  closure_digest 4 repair_design {cells nets}
}
repair_timing -hold -hold_margin $::env(CLOSURE_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(CLOSURE_SETUP_MARGIN) -verbose
source $::env(SHIFT_MODE_TCL)
repair_shift_hold spef $::env(CLOSURE_HOLD_MARGIN)
if {$digest} {
  closure_digest 5 repair_timing {cells nets}
}

# legalize the changed cells only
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
puts "closure: [llength $changed] cells added, resized or moved"
if {$digest} {
  closure_digest 6 legalized
}

# reroute the nets of changed cells
# The incremental global route left pins without guides once a round
# changed some hundreds of cells, so a larger round routes every signal net
# again on the same placement.
proc route_everything {block} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "closure: every signal net routed again, $destroyed wires destroyed"
  global_route -congestion_report_file $::env(REPORTS_DIR)/closure_congestion.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/closure_drc.rpt -droute_end_iter 64 -verbose 1
}

set rerouted 0
if {[llength $changed] <= $::env(CLOSURE_INCREMENTAL_LIMIT)} {
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  puts "closure: wires of $rerouted net pins destroyed"
  global_route -end_incremental
  if {$digest} {
    closure_digest 7 global_route {cells nets guides}
  }
  # Every incremental route of this design stopped on scan enable pins of
  # cells that the round did not touch (DRT-1231, no access point) until
  # those nets were routed again, so they are routed again from the start.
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
  puts "closure: wires of $enable_nets scan enable nets destroyed"
  if {$digest} {
    closure_digest 8 route_input {nets}
  }
  if {[catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/closure_drc.rpt -droute_end_iter 64 -verbose 1
  } message]} {
    puts "closure: the incremental route stopped ($message)"
    route_everything $block
  }
} else {
  global_route -end_incremental
  route_everything $block
}

if {$digest} {
  closure_digest 9 detailed_route {def}
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
