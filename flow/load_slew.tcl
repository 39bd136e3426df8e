# Slew at the far loads of a long net, on the extraction.
# repair_design buffers a net whose driver is slow at the driver, and a
# buffer there leaves the wire as it was: in run signoff_l4_r1 a BUFx16f that
# the closure round put at the driver of a 93-load select net of the residue
# store read 330.3 ps at its far loads against 320, where the extraction had
# read 351.9 ps before the round with a BUFx10 driving it. The new net had no
# extracted wire in the round's session, so the repair saw none of it.
# Here the extraction's slew is read at every load pin before any repair, and
# where the wire alone would take the far loads within the margin of the
# limit (sqrt(load^2 - driver^2), the wire's part of a ramp's slew), the loads
# are split by location into clusters of at most max_loads pins and
# max_span um of half perimeter, each with a buffer of its own at its centre,
# driven from the old net. A net of one cluster gets its buffer halfway
# between the driver and the loads. The buffers are new cells, so the caller
# legalizes and routes them.

# loads split at the median of the longer side of their box until each
# cluster is small enough
proc load_clusters {loads dbu max_loads max_span} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set points {}
  foreach load $loads {
    lassign [$load getAvgXY] ok x y
    lappend points [list $load $x $y]
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set span [expr {(($x1 - $x0) + ($y1 - $y0)) / double($dbu)}]
  if {[llength $loads] <= 1 || ([llength $loads] <= $max_loads && $span <= $max_span)} {
    return [list $loads]
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set sorted {}
  foreach point [lsort -integer -index $axis $points] {
    lappend sorted [lindex $point 0]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [load_clusters [lrange $sorted 0 [expr {$half - 1}]] $dbu $max_loads $max_span] \
    [load_clusters [lrange $sorted $half end] $dbu $max_loads $max_span]]
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc repair_load_slew {margin buffer_cell prefix max_loads max_span} {
  set limit [expr {320.0 * (1.0 - $margin / 100.0)}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    utl::error FLW 961 "load slew: no master $buffer_cell"
  }
  # nets first, since the repair makes nets of its own
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] == 0} {
      continue
    }
    set driver_pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$driver_pin eq "" || [get_property $driver_pin is_clock]} {
      continue
    }
    set driver_slew [get_property $driver_pin slew_max]
    set load_slew 0.0
    foreach load $loads {
      set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {$pin ne ""} {
        set load_slew [expr {max($load_slew, [get_property $pin slew_max])}]
      }
    }
    set wire [expr {sqrt(max(0.0, $load_slew * $load_slew - $driver_slew * $driver_slew))}]
    if {$wire > $limit} {
      lappend found [list $net $driver $loads $driver_slew $load_slew $wire]
    }
  }
  set index 0
  set buffers 0
  foreach item $found {
    lassign $item net driver loads driver_slew load_slew wire
    set clusters [load_clusters $loads $dbu $max_loads $max_span]
    set module [[$driver getInst] getModule]
    set places {}
    foreach cluster $clusters {
      lassign [centre_of $cluster] x y
      if {[llength $clusters] == 1} {
        lassign [$driver getAvgXY] ok dx dy
        set x [expr {($x + $dx) / 2.0}]
        set y [expr {($y + $dy) / 2.0}]
      }
      while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $master ${prefix}_$index]
      if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $buffer
      }
      set inner [odb::dbNet_create $block ${prefix}_net_$index]
      foreach load $cluster {
        $load disconnect
        $load connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      lappend places "[llength $cluster]@([format %.1f [expr {$x / $dbu}]],[format %.1f [expr {$y / $dbu}]])"
      incr buffers
      incr index
    }
    puts "load slew: [$net getName] driver [format %.1f $driver_slew] ps, loads [format %.1f $load_slew] ps, wire [format %.1f $wire] ps, [llength $loads] loads in [llength $clusters]: [join $places { }]"
  }
  puts "load slew: [llength $found] nets whose wire is over [format %.0f $limit] ps on the extraction split, $buffers buffers"
  return $buffers
}
