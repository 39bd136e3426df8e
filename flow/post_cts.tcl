# macro clock pins onto the register tree
# Each macro gets a BUFx12 of its own beside its clock pins, driven from the
# net above the nearest leaf buffer of the register tree (ROOT_regs when the
# root also feeds clock gates). Hanging the pins straight on the nearest leaf
# put six of them on one leaf up to 111 um away, and the macros there missed
# hold by 287 ps, 240 ps after nine minutes of repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend leaves $root [list [$iterm getInst] $x $y]
    }
  }
}

set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  dict lappend macros [[$iterm getInst] getName] $entry
}

set index 0
dict for {name entries} $macros {
  lassign [lindex $entries 0] first root
  if {[dict exists $leaves ${root}_regs]} {
    set root ${root}_regs
  }
  lassign [$first getAvgXY] found x y
  set nearest ""
  set best inf
  foreach leaf [dict get $leaves $root] {
    lassign $leaf leaf_buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf_buffer
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "$name on [$buffer getName] from [$parent getName],\
    [format %.1f [expr {$best / double($dbu)}]] um from leaf [$nearest getName]"
  incr index
}
detailed_placement
estimate_parasitics -placement

# constraints against the built tree
# SDC_FILE is gone by this stage, so the flow passes the path as
# CLOCK_TREE_SDC.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)

# setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
