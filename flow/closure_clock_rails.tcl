# macro clock buffers onto their rails' via stacks
# Each macro clock pin has a buffer of its own, and in the residue column's
# narrow channels the buffers of one macro land on adjacent rows, sharing a
# supply rail that a single M2 to M9 stack feeds. Each buffer is moved beside
# the nearest stack, on a row whose rails carry no other such buffer, and the
# closure round routes its nets again.
proc rail_stacks {block net_name} {
  set stacks {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} {
        continue
      }
      lappend stacks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $stacks
}

# The buffers are taken in the order of their names. Each one claims the
# nearest free stack, so the order decides where each lands; an order of the
# database's object handles, whose text holds the object's memory address,
# changed from one session to the next with the address space layout.
proc macro_clock_buffers {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {![string match clock_leaf_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          lappend names [$inst getName]
        }
      }
    }
  }
  return [lmap name [lsort -dictionary -unique $names] {$block findInst $name}]
}

proc move_clock_buffers_to_stacks {block} {
  set row_box [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
  set reach [expr {6 * [$block getDbUnitsPerMicron]}]
  set stacks [concat [rail_stacks $block VDD] [rail_stacks $block VSS]]
  set placed {}
  set moved 0
  foreach inst [macro_clock_buffers $block] {
    lassign [$inst getLocation] x y
    set middle [expr {$x + [[$inst getMaster] getWidth] / 2}]
    set best {}
    foreach stack $stacks {
      lassign $stack stack_x stack_y
      if {abs($stack_x - $middle) > $reach || abs($stack_y - $y) > 8 * $row_height} {
        continue
      }
      # the row below or above the stack's rail, unless another buffer shares its rails
      foreach row_y [list [expr {$stack_y - $row_height}] $stack_y] {
        set free 1
        foreach other $placed {
          lassign $other other_x other_y
          if {abs($other_x - $stack_x) < $reach && abs($other_y - $row_y) <= $row_height} {
            set free 0
          }
        }
        set distance [expr {abs($stack_x - $middle) + abs($row_y - $y)}]
        if {$free && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $stack_x $row_y]
        }
      }
    }
    if {$best eq ""} {
      lappend placed [list $middle $y]
      continue
    }
    lassign $best - stack_x row_y
    lappend placed [list $stack_x $row_y]
    set new_x [expr {$stack_x - [[$inst getMaster] getWidth] / 2}]
    if {$new_x != $x || $row_y != $y} {
      $inst setLocation $new_x $row_y
      incr moved
      puts "closure: [$inst getName] ([format %.3f [expr {double($x) / [$block getDbUnitsPerMicron]}]],[format %.3f [expr {double($y) / [$block getDbUnitsPerMicron]}]]) -> ([format %.3f [expr {double($new_x) / [$block getDbUnitsPerMicron]}]],[format %.3f [expr {double($row_y) / [$block getDbUnitsPerMicron]}]])"
    }
  }
  puts "closure: $moved macro clock buffers moved beside a supply stack"
}
