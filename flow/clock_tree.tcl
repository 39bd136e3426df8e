# clock wires on m5
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at about 19, so the stock figure builds a deeper tree than needed.
set_wire_rc -clock -layer M5

# leaf drivers
# Every sink of a clock reaches the tree through one leaf driver of at most
# CLOCK_LEAF_SIZE sinks, placed at the middle of its sinks: a clone of the
# clock gate for gated flops, a buffer for ungated flops, and a buffer of its
# own beside each macro clock pin. The tree is then built over the leaf
# drivers alone, so gated, ungated and macro sinks all sit one cell below a
# single balanced tree. Left to itself the tree builder splits clock gates
# from flops and balances the two by a chain of delay buffers, which made
# every flop late and left 469 ps of skew.
set leaf_size $::env(CLOCK_LEAF_SIZE)
set block [ord::get_db_block]
set leaf_span [expr {$::env(CLOCK_LEAF_SPAN) * [$block getDbUnitsPerMicron]}]
set db [ord::get_db]
set gate_master [$db findMaster $::env(CLOCK_LEAF_GATE)]
set buffer_master [$db findMaster $::env(CLOCK_LEAF_BUFFER)]
set macro_master [$db findMaster $::env(CLOCK_MACRO_BUFFER)]

proc sink_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $iterm $x $y]
}

# split sinks into the given number of groups of nearly equal size, cutting
# the longer side of their bounding box each time
proc bisect {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set first_parts [expr {$parts / 2}]
  set cut [expr {int(round([llength $sinks] * double($first_parts) / $parts))}]
  return [concat \
    [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [bisect [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# leaf groups also split while their sinks span more than the leaf span, since
# a leaf wire that long gives its far flops too much slew
proc leaf_groups {sinks leaf_size span} {
  set groups {}
  foreach group [bisect $sinks [expr {max(1, ([llength $sinks] + $leaf_size - 1) / $leaf_size)}]] {
    set xs {}
    set ys {}
    foreach sink $group {
      lappend xs [lindex $sink 1]
      lappend ys [lindex $sink 2]
    }
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$extent > $span && [llength $group] > 1} {
      foreach half [bisect $group 2] {
        lappend groups {*}[leaf_groups $half $leaf_size $span]
      }
    } else {
      lappend groups $group
    }
  }
  return $groups
}

proc middle {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set count [llength $sinks]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc new_leaf {block master name root sinks location} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[[$iterm getMTerm] getName] in {A CLK}} {
      $iterm connect $root
    }
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

set leaf_count 0
foreach clock_name {clk reg_clk} {
  set root [$block findNet $clock_name]
  set flops {}
  set gates {}
  set macros {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $inst
    } else {
      lappend flops [sink_point $iterm]
    }
  }

  # clock gates, cloned by groups of their flops
  set clones 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [sink_point $iterm]
      }
    }
    set groups [leaf_groups $sinks $leaf_size $leaf_span]
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    $gate swapMaster $gate_master
    $gate setLocation {*}[middle [lindex $groups 0]]
    foreach group [lrange $groups 1 end] {
      set clone [new_leaf $block $gate_master [$gate getName]_$clones $root $group [middle $group]]
      [$clone findITerm ENA] connect $enable
      [$clone findITerm SE] connect $test_enable
      incr clones
    }
  }

  # ungated flops
  set groups [leaf_groups $flops $leaf_size $leaf_span]
  foreach group $groups {
    new_leaf $block $buffer_master clock_leaf_$leaf_count $root $group [middle $group]
    incr leaf_count
  }

  # each macro clock pin on a buffer beside it
  foreach iterm $macros {
    new_leaf $block $macro_master clock_leaf_$leaf_count $root [list [sink_point $iterm]] \
      [lrange [sink_point $iterm] 1 2]
    incr leaf_count
  }

  puts "$clock_name: [llength $gates] clock gates and $clones clones,\
    [llength $flops] ungated flops on [llength $groups] buffers,\
    [llength $macros] macro clock pins on buffers of their own"

  # upper levels
  # Each level splits the drivers below it into groups of equal count, with a
  # buffer at the middle of each group, so that every branch of the tree has
  # the same depth and nearly the same load.
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [sink_point $iterm]
    }
  }
  set level 1
  set levels {}
  if {[info exists ::env(CLOCK_TREE_LEVELS_$clock_name)]} {
    set levels $::env(CLOCK_TREE_LEVELS_$clock_name)
  }
  foreach {parts master_name} $levels {
    if {$parts >= [llength $sinks]} {
      continue
    }
    set master [$db findMaster $master_name]
    set next {}
    set index 0
    foreach group [bisect $sinks $parts] {
      set buffer [new_leaf $block $master clock_${clock_name}_${level}_$index $root $group [middle $group]]
      lappend next [sink_point [$buffer findITerm A]]
      incr index
    }
    puts "$clock_name level $level: [llength $next] $master_name over [llength $sinks] drivers"
    set sinks $next
    incr level
  }

  # root at the middle of the last level
  set root_buffer [new_leaf $block [$db findMaster $::env(CLOCK_TREE_ROOT)] clock_${clock_name}_root \
    $root $sinks [middle $sinks]]

  # a buffer at the pin drives the trunk to the root, since the port's own
  # driver is weak
  set pin_box [[lindex [[$block findBTerm $clock_name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  new_leaf $block [$db findMaster $::env(CLOCK_TREE_PORT_BUFFER)] clock_${clock_name}_port \
    $root [list [sink_point [$root_buffer findITerm A]]] [list $pin_x $pin_y]
}

detailed_placement

# balance
# Bisection evens out counts, not wire, so the tree is timed with the placed
# wires and balanced at its two lowest levels: a leaf driver whose flops see
# too much slew is upsized, the buffers above the late groups are upsized
# first, and then those above early groups are downsized, until each group's
# latest flop is within two steps of the tree's latest.
set_propagated_clock [all_clocks]
set slew_limit $::env(CLOCK_LEAF_SLEW)
set gate_sizes $::env(CLOCK_LEAF_GATE_SIZES)
set buffer_sizes $::env(CLOCK_BALANCE_SIZES)
set leaf_buffer_sizes $::env(CLOCK_LEAF_BUFFER_SIZES)
set balance_step $::env(CLOCK_BALANCE_STEP)

proc loads {cell} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  return [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
}

proc next_size {inst sizes step} {
  set index [lsearch $sizes [[$inst getMaster] getName]]
  set next [expr {$index + $step}]
  if {$index < 0 || $next < 0 || $next >= [llength $sizes]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $next]]
  return 1
}

set groups [get_cells clock_clk_1_*]
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set latest {}
  set upsized 0
  foreach group $groups {
    set group_latest 0
    foreach leaf_pin [loads $group] {
      set leaf [get_cells -of_objects $leaf_pin]
      set worst_slew 0
      foreach sink [loads $leaf] {
        set group_latest [expr {max($group_latest, [get_property $sink arrival_max_rise])}]
        set worst_slew [expr {max($worst_slew, [get_property $sink slew_max_rise])}]
      }
      if {$worst_slew > $slew_limit} {
        set sizes [expr {[string match ICG* [get_property $leaf ref_name]] ? $gate_sizes : $leaf_buffer_sizes}]
        incr upsized [next_size [sta::sta_to_db_inst $leaf] $sizes 1]
      }
    }
    dict set latest [get_full_name $group] $group_latest
  }
  set values [lsort -real [dict values $latest]]
  set top [lindex $values end]
  set bottom [lindex $values 0]
  set middle_value [lindex $values [expr {[llength $values] / 2}]]
  set resized 0
  foreach group $groups {
    set group_latest [dict get $latest [get_full_name $group]]
    set inst [sta::sta_to_db_inst $group]
    if {$round < $::env(CLOCK_BALANCE_ROUNDS) / 2} {
      if {$group_latest > $middle_value + $balance_step} {
        incr resized [next_size $inst $buffer_sizes 1]
      }
    } elseif {$::env(CLOCK_BALANCE_DOWNSIZE) && $group_latest < $top - 2 * $balance_step} {
      incr resized [next_size $inst $buffer_sizes -1]
    }
  }
  puts "balance round $round: group latest [format %.1f $bottom] to [format %.1f $top] ps,\
    $upsized leaves upsized, $resized buffers resized"
}

detailed_placement
global_connect
unset_propagated_clock [all_clocks]

# spaced wires above the lowest levels
# The nets from the pin down to the third level span tens of microns each,
# so they get double spacing against coupling. Double width as well left
# "Rect Only" violations at every jog of those nets after detailed routing.
create_ndr -name clock_spaced -spacing {M4:M7 *2}
foreach net [$block getNets] {
  if {[regexp {^clock_clk_(port|root|\d+_\d+)_clock$} [$net getName]] &&
      ![regexp {^clock_clk_[12]_} [$net getName]]} {
    assign_ndr -ndr clock_spaced -net [$net getName]
  }
}
