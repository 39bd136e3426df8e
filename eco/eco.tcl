source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
source $::env(VIA_RC_TCL)
if {[file exists $::env(PLATFORM_DIR)/fastroute.tcl]} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
# a session started by the flow's run target sets no dont_use of its own
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)

# extraction with the kit update's rules, written by eco_extract.tcl
read_spef -corner slow $::env(RESULTS_DIR)/5_eco_in.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco_in.spef
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set db [ord::get_db]
proc masters {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}
set changes [open $::env(RESULTS_DIR)/eco_changes.tsv w]
puts $changes "instance\told_master\tnew_master\treason"

# Each step's cells are recorded with the step as their reason. A cell that
# a later step touches again keeps one row per step.
proc record_step {reason} {
  global last changes
  set now [masters]
  set count 0
  dict for {name master} $now {
    if {![dict exists $last $name]} {
      puts $changes "$name\t-\t$master\t$reason"
      incr count
    } elseif {[dict get $last $name] ne $master} {
      puts $changes "$name\t[dict get $last $name]\t$master\t$reason"
      incr count
    }
  }
  dict for {name master} $last {
    if {![dict exists $now $name]} {
      puts $changes "$name\t$master\t-\t$reason"
      incr count
    }
  }
  flush $changes
  set last $now
  puts "eco: $count cells changed by $reason"
}

remove_fillers
global_route -start_incremental
set start [masters]
set last $start

# banned masters and their replacements
set kit $::env(ECO_KIT)
set replacement [dict create]
set table [open $kit/banned.tsv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] master class target
  dict set replacement $master $target
}
close $table
set recipe [dict create]
set table [open $kit/rebuild.tsv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] master gate cell connections
  dict lappend recipe $master [list $cell $connections]
}
close $table

set swapped {}
set rebuilt {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $replacement $master]} {
    continue
  }
  set target [dict get $replacement $master]
  if {$target eq "rebuild"} {
    lappend rebuilt $inst
  } elseif {$target eq "" || ![$inst swapMaster [$db findMaster $target]]} {
    utl::error FLW 931 "eco: [$inst getName] ($master) has no replacement"
  } else {
    lappend swapped $inst
  }
}
record_step "banned master swapped"

# An xp33-only gate becomes the cells of its recipe, placed where it stood.
# The gate driving Y takes the old output net, and the others get nets of
# their own named after the old instance.
set rebuilt_names {}
foreach inst $rebuilt {
  set name [$inst getName]
  lappend rebuilt_names $name
  set master [[$inst getMaster] getName]
  set module [$inst getModule]
  lassign [$inst getLocation] x y
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set gates [dict get $recipe $master]
  set count [llength $gates]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $gates $index] cell connections
    if {$index == $count - 1} {
      set output [dict get $nets Y]
      set gate_name $name
    } else {
      set output [odb::dbNet_create $block ${name}_eco_n$index]
      dict set nets n$index $output
      set gate_name ${name}_eco_$index
    }
    set gate [odb::dbInst_create $block [$db findMaster $cell] $gate_name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
      $module addInst $gate
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    foreach connection $connections {
      lassign [split $connection =] pin net
      [$gate findITerm $pin] connect [dict get $nets $net]
    }
    [$gate findITerm Y] connect $output
  }
}
global_connect
record_step "xp33-only gate rebuilt"

# names for the [frozen] except list of the sign-off configuration
set names [open $::env(RESULTS_DIR)/eco_rebuilt.txt w]
foreach inst [$block getInsts] {
  if {[regexp {_eco_\d+$} [$inst getName]]} {
    puts $names [$inst getName]
  }
}
foreach inst $rebuilt_names {
  puts $names $inst
}
close $names
puts "eco: [llength $swapped] banned cells swapped, [llength $rebuilt] rebuilt"

# slew, capacitance, setup and hold at both corners
# The margins are the closure round's, which covered the spread between
# this session's estimates and sign-off's extraction on the frozen block.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
source $::env(WIRE_SLEW_TCL)
repair_wire_slew $::env(ECO_SLEW_MARGIN) BUFx4f_ASAP7_75t_R eco_wire_slew
record_step "slew and capacitance"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
record_step "setup"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
record_step "hold"
source $::env(SHIFT_MODE_TCL)
repair_shift_hold spef $::env(ECO_HOLD_MARGIN)
record_step "hold in shift mode"
close $changes
report_worst_slack -max
report_worst_slack -min
report_tns

# legalize the changed cells only
# Where the changed cells find no room among locked neighbours, the whole
# design is legalized again, and every cell that moved counts as changed.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set locked_failed [catch {detailed_placement} message]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
if {$locked_failed} {
  puts "eco: legalization among locked cells failed ($message), every cell may move"
  detailed_placement
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [dict get $start $name] ne [[$inst getMaster] getName]
      || [dict get $places $name] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
check_placement -verbose
puts "eco: [llength $changed] cells added or changed"
orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_placed.sdc

# reroute the nets of changed cells
# The incremental router broke on some hundreds of changed cells in this
# design, so a larger ECO goes to eco_reroute.tcl, which routes every signal
# net again on this placement.
if {[llength $changed] > $::env(ECO_INCREMENTAL_LIMIT)} {
  puts "eco: more than $::env(ECO_INCREMENTAL_LIMIT) changed cells, every signal net is routed again"
  exit 0
}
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
puts "eco: wires of $rerouted net pins destroyed"
global_route -end_incremental
file delete -force $::env(REPORTS_DIR)/eco_drc.rpt

# Every incremental route of this design stopped on scan enable pins of
# cells that the round did not touch (DRT-1231, no access point) until those
# nets were routed again, so they are routed again from the start.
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
puts "eco: wires of $enable_nets scan enable nets destroyed"
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
set ::eco_strict_route 1
source $::env(ECO_DIR)/eco_finish.tcl
