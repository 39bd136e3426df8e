# Clock leaf ECO on a routed database, at `mcs_l4` between the timing ECO and
# the hold ECO, with a step for far sinks (below). The tree is built over leaf drivers, each a clock gate or a
# buffer beside its sinks (flow/clock_tree.tcl); a leaf whose sinks are later
# than the target is given a stronger master of its own list, the one that
# leaves the latest sink of its group (every leaf on the same tree net) the
# earliest, and only if that is at least GATE_ECO_GAIN ps earlier. The closure
# round upsizes the tree buffer above a late group instead, which cannot act
# once that buffer is the largest. The stage reads the extraction of its
# input, legalizes the changed cells and routes their nets; the hold ECO that
# follows repairs the hold that the earlier clocks take.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_gate_in.odb 5_gate_in.sdc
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
set db [ord::get_db]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "gate eco: before"
report_worst_slack -max
report_worst_slack -min

set target $::env(GATE_ECO_TARGET)
set gain $::env(GATE_ECO_GAIN)
set gate_sizes $::env(CLOCK_LEAF_GATE_SIZES)
set buffer_sizes $::env(CLOCK_LEAF_BUFFER_SIZES)

# register clock pins of the core clock, from its port through buffers,
# inverters and clock gates
proc clock_sinks {} {
  set port [$::block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]]
  set nets [list [get_nets [[$port getNet] getName]]]
  set seen [dict create]
  set sinks {}
  for {set next 0} {$next < [llength $nets]} {incr next} {
    foreach pin [get_pins -quiet -of_objects [lindex $nets $next] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set library_cell [get_lib_cells -quiet -of_objects $cell]
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
      } elseif {$library_cell ne "" && ([get_property $library_cell is_buffer]
                || [get_property $library_cell is_inverter] || [string match ICG* [get_property $cell ref_name]])} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set net [get_nets -quiet -of_objects $output]
          if {$net ni {"" NULL} && ![dict exists $seen [get_full_name $net]]} {
            dict set seen [get_full_name $net] 1
            lappend nets $net
          }
        }
      }
    }
  }
  return $sinks
}

proc latest {pins} {
  set worst 0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
  }
  return $worst
}

proc driver_of {pin} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}

# the register clock pins below the leaves on the tree net that feeds a leaf
proc group_sinks {leaf} {
  set input {}
  foreach pin [get_pins -of_objects $leaf -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {ENA SE}} {
      lappend input $pin
    }
  }
  set sinks {}
  foreach sibling_pin [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == input"] {
    if {[get_property $sibling_pin is_register_clock]} {
      lappend sinks $sibling_pin
      continue
    }
    set sibling [get_cells -of_objects $sibling_pin]
    foreach output [get_pins -of_objects $sibling -filter "direction == output"] {
      foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        if {[get_property $sink is_register_clock]} {
          lappend sinks $sink
        }
      }
    }
  }
  return $sinks
}

set sinks [clock_sinks]
set insertion_before [latest $sinks]
puts [format "gate eco: %d register clock pins of clk, latest %.1f ps, target %.1f ps" [llength $sinks] $insertion_before $target]

set report [open $::env(REPORTS_DIR)/gate_eco.txt w]
puts $report "pass\tleaf\tmaster_before\tmaster_after\tgroup_latest_before_ps\tgroup_latest_after_ps"
set swapped 0
# Each pass takes the leaf drivers of the sinks still later than the target,
# latest first, since a swap moves the other leaves of its group too.
for {set pass 1} {$pass <= $::env(GATE_ECO_PASSES)} {incr pass} {
  set late {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $target} {
      lappend late [list $arrival $pin]
    }
  }
  set leaves {}
  foreach entry [lsort -real -decreasing -index 0 $late] {
    set leaf [get_full_name [driver_of [lindex $entry 1]]]
    if {$leaf ni $leaves} {
      lappend leaves $leaf
    }
  }
  puts "gate eco: pass $pass, [llength $late] sinks later than the target, below [llength $leaves] leaf drivers"
  set pass_swapped 0
  foreach name $leaves {
    set leaf [get_cells $name]
    set inst [sta::sta_to_db_inst $leaf]
    set master [[$inst getMaster] getName]
    if {[lsearch $gate_sizes $master] >= 0} {
      set sizes $gate_sizes
    } elseif {[lsearch $buffer_sizes $master] >= 0} {
      set sizes $buffer_sizes
    } else {
      puts "gate eco: $name is a $master, of neither leaf list; left"
      continue
    }
    set group [group_sinks $leaf]
    set start [latest $group]
    set best $master
    set best_latest $start
    foreach candidate [lrange $sizes [expr {[lsearch $sizes $master] + 1}] end] {
      $inst swapMaster [$db findMaster $candidate]
      set value [latest $group]
      puts [format "gate eco: %s as %s: group latest %.1f ps" $name $candidate $value]
      if {$value < $best_latest} {
        set best $candidate
        set best_latest $value
      }
    }
    if {$best ne $master && $best_latest <= $start - $gain} {
      $inst swapMaster [$db findMaster $best]
      incr swapped
      incr pass_swapped
    } else {
      $inst swapMaster [$db findMaster $master]
      set best $master
      set best_latest $start
    }
    puts $report [format "%d\t%s\t%s\t%s\t%.1f\t%.1f" $pass $name $master $best $start $best_latest]
    puts [format "gate eco: %s %s -> %s, group latest %.1f -> %.1f ps" $name $master $best $start $best_latest]
  }
  if {$pass_swapped == 0} {
    break
  }
}
close $report
# Far sinks. A register that placement put far from its leaf driver gets most
# of its clock slew from the wire: at `mcs_l4` one flop 19.5 um from its clock
# gate was at 89.7 ps at TT, against the limit of 60 ps, while the gate's
# other seven flops were at 50 ps (run r13c_l4). The session has the slow and
# fast corners; the slew that sign-off judges at TT is estimated from the slow
# one as sqrt((scale * driver)^2 + sink^2 - driver^2): the wire's part, which
# the corner does not change, on the driver's part at TT, GATE_ECO_SLEW_SCALE
# of the slow corner's for the leaf drivers (0.65 in run r13c_l4, where the
# estimate gave 90.1 ps for the far flop and 51.8 ps for its neighbours). A
# sink over GATE_ECO_SLEW_TARGET is moved beside its driver, when its data
# pins have GATE_ECO_MOVE_SLACK ps of setup slack or more, and is legalized
# and routed with the other changed cells.
proc slew_at_typical {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set driver_slew [get_property $driver slew_max_rise]
  set sink_slew [get_property $pin slew_max_rise]
  set scale $::env(GATE_ECO_SLEW_SCALE)
  return [expr {sqrt(max(0.0, pow($scale * $driver_slew, 2) + pow($sink_slew, 2) - pow($driver_slew, 2)))}]
}

proc data_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set moved 0
foreach pin $sinks {
  set estimate [slew_at_typical $pin]
  if {$estimate <= $::env(GATE_ECO_SLEW_TARGET)} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set driver [driver_of $pin]
  set slack [data_slack $cell]
  set inst [sta::sta_to_db_inst $cell]
  lassign [[sta::sta_to_db_inst $driver] getLocation] x y
  lassign [$inst getLocation] from_x from_y
  if {$slack < $::env(GATE_ECO_MOVE_SLACK)} {
    puts [format "gate eco: far sink %s, %.1f ps estimated at TT, left: data slack %.1f ps" [get_full_name $pin] $estimate $slack]
    continue
  }
  $inst setLocation $x $y
  incr moved
  puts [format "gate eco: far sink %s, %.1f ps estimated at TT, data slack %.1f ps, moved from (%.3f, %.3f) to its driver %s at (%.3f, %.3f) um" \
    [get_full_name $pin] $estimate $slack [expr {$from_x / 1000.0}] [expr {$from_y / 1000.0}] [get_full_name $driver] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "gate eco: $moved far sinks moved"

set insertion_after [latest $sinks]
set arrivals {}
foreach pin $sinks {
  lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $arrivals] 0 9] {
  puts [format "gate eco: latest after the swaps %.1f ps at %s" {*}$entry]
}
puts [format "gate eco: %d leaf drivers upsized, latest sink %.1f -> %.1f ps on the input's extraction" $swapped $insertion_before $insertion_after]
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental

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
check_placement -verbose
foreach inst $changed {
  lassign [$inst getLocation] x y
  lassign [dict get $before [$inst getName]] master location
  puts [format "gate eco: %s at (%.3f, %.3f) um, was (%.3f, %.3f) um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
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
puts "gate eco: wires of $rerouted net pins destroyed"
global_route -end_incremental
# As in the closure round and the hold ECO: every incremental route of this
# design stopped on scan enable pins of cells that it did not touch (DRT-1231,
# no access point) until those nets were routed again, so they are routed
# again from the start.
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
puts "gate eco: wires of $enable_nets scan enable nets destroyed"
file delete -force $::env(REPORTS_DIR)/gate_eco_drc.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/gate_eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $::env(REPORTS_DIR)/gate_eco_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/gate_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
if {$violations > 0} {
  utl::error FLW 961 "gate eco: detailed routing left $violations violations, see $::env(REPORTS_DIR)/gate_eco_drc.rpt"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
