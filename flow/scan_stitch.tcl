namespace eval scan_stitch {
  variable block [ord::get_db_block]
  variable clock_of [dict create]
  variable added 0

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend found $iterm
      }
    }
    return $found
  }

  proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      return ""
    }
    return [$iterm getNet]
  }

  # the clock port behind a clock pin, through buffers, inverters and clock gates
  proc clock_root {net} {
    variable clock_of
    if {$net in {"" NULL}} {
      return unknown
    }
    if {[dict exists $clock_of $net]} {
      return [dict get $clock_of $net]
    }
    set root unknown
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set root [[lindex $ports 0] getName]
    } elseif {[set iterm [driver $net]] ne ""} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set root [clock_root [pin_net $inst CLK]]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set root [clock_root [pin_net $inst A]]
      }
    }
    dict set clock_of $net $root
    return $root
  }

  # the flop behind a data pin, through buffers and inverters
  proc source_flop {net} {
    for {set step 0} {$step < 4} {incr step} {
      if {$net in {"" NULL}} {
        return ""
      }
      set iterm [driver $net]
      if {$iterm eq ""} {
        return ""
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        return $inst
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        return ""
      }
      set net [pin_net $inst A]
    }
    return ""
  }

  # the one flop that a data output feeds, through buffers and inverters, scan
  # inputs aside
  proc sink_flop {net} {
    for {set step 0} {$step < 4} {incr step} {
      if {$net in {"" NULL}} {
        return ""
      }
      set sinks {}
      foreach iterm [loads $net] {
        if {[[$iterm getMTerm] getName] ne "SI"} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] != 1 || [llength [$net getBTerms]]} {
        return ""
      }
      set iterm [lindex $sinks 0]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        return ""
      }
      set net [pin_net $inst Y]
    }
    return ""
  }

  # removes ties and buffers that drive nothing any more
  proc prune {net} {
    variable block
    if {[llength [loads $net]] || [llength [$net getBTerms]]} {
      return
    }
    set iterm [driver $net]
    if {$iterm ne ""} {
      set inst [$iterm getInst]
      if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
        return
      }
      set upstream [pin_net $inst A]
      odb::dbInst_destroy $inst
      if {$upstream ne "" && $upstream ne "NULL"} {
        prune $upstream
      }
    }
    odb::dbNet_destroy $net
  }

  # a port buffer, placed at the core edge nearest the port
  proc add_buffer {input output port} {
    variable block
    variable added
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set name "scan_buffer_[incr added]"
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set core [$block getCoreArea]
    lassign [$port getFirstPinLocation] found x y
    if {!$found} {
      set x [$core xMin]
      set y [$core yMin]
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
  }

  proc port_net {port} {
    variable block
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$port getName]]
      $port connect $net
    }
    return $net
  }
}

set chain_limit 450
set block $scan_stitch::block

# scan flops by clock
set flops {}
set clocks {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_stitch::clock_root [scan_stitch::pin_net $inst CLK]]
  if {$clock ni {clk reg_clk}} {
    utl::error FLW 921 "scan_stitch: [$inst getName] is clocked from $clock"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
  dict lappend clocks $clock [list $inst $x $y]
}

# scan ports
set scan_inputs {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    lappend scan_inputs $index
  }
}
set chain_count [llength $scan_inputs]

# The register port flops take the last chain and the core flops all others,
# as the scan port delays in the SDC assume.
set register_flops [expr {[dict exists $clocks reg_clk] ? [llength [dict get $clocks reg_clk]] : 0}]
set core_flops [expr {[dict exists $clocks clk] ? [llength [dict get $clocks clk]] : 0}]
set core_chains [expr {$chain_count - 1}]
if {$register_flops > $chain_limit || $core_flops > $core_chains * $chain_limit} {
  utl::error FLW 922 "scan_stitch: $core_flops core and $register_flops register port flops do not fit $chain_count chains of $chain_limit"
}

# Core chains are stripes of equal count from west to east. Each runs north
# through the western half of its stripe and back south through the eastern
# half, so that it starts and ends near the scan pins on the south edge.
set chains {}
foreach {clock count} [list clk $core_chains reg_clk 1] {
  if {![dict exists $clocks $clock]} {
    continue
  }
  set members [lsort -integer -index 1 [dict get $clocks $clock]]
  set total [llength $members]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    set part [lrange $members $first $last]
    set half [expr {([llength $part] + 1) / 2}]
    set north [lsort -integer -index 2 [lrange $part 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $part $half end]]
    set order {}
    foreach entry [concat $north $south] {
      lappend order [lindex $entry 0]
    }
    lappend chains [list $clock $order]
  }
}

# A synchronizer's first stage moves right in front of its second stage, so
# that it feeds that flop alone and never ends a chain.
foreach entry $flops {
  set stage [lindex $entry 0]
  set source [scan_stitch::source_flop [scan_stitch::pin_net $stage D]]
  if {$source eq ""} {
    continue
  }
  set clock [scan_stitch::clock_root [scan_stitch::pin_net $stage CLK]]
  if {[scan_stitch::clock_root [scan_stitch::pin_net $source CLK]] eq $clock} {
    continue
  }
  set next [scan_stitch::sink_flop [scan_stitch::pin_net $stage QN]]
  if {$next eq "" || [scan_stitch::clock_root [scan_stitch::pin_net $next CLK]] ne $clock} {
    continue
  }
  set moved {}
  foreach chain $chains {
    lassign $chain chain_clock order
    set order [lsearch -all -inline -not -exact $order $stage]
    set at [lsearch -exact $order $next]
    if {$at >= 0} {
      set order [linsert $order $at $stage]
    }
    lappend moved [list $chain_clock $order]
  }
  set chains $moved
  utl::info FLW 923 "scan_stitch: [$stage getName] shifts into [$next getName]"
}

# core chains take the scan ports from west to east, the register chain the last
set ports_by_x {}
foreach index [lsort -integer $scan_inputs] {
  if {$index == $chain_count - 1} {
    continue
  }
  set port [$block findBTerm "scan_in\[$index\]"]
  lassign [$port getFirstPinLocation] found x y
  lappend ports_by_x [list $index [expr {$found ? $x : $index}]]
}
set core_indices {}
foreach entry [lsort -integer -index 1 $ports_by_x] {
  lappend core_indices [lindex $entry 0]
}

# stitching
set map [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $map "chain\tclock\tposition\tinstance"
set core_chain 0
foreach chain $chains {
  lassign $chain clock order
  if {$clock eq "reg_clk"} {
    set index [expr {$chain_count - 1}]
  } else {
    set index [lindex $core_indices $core_chain]
    incr core_chain
  }
  if {[llength $order] > $chain_limit} {
    utl::error FLW 924 "scan_stitch: chain $index holds [llength $order] flops"
  }

  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_net [scan_stitch::port_net $in_port]
  foreach iterm [scan_stitch::loads $in_net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [scan_stitch::pin_net $inst Y]
      $iterm disconnect
      scan_stitch::prune $output
    }
  }
  if {[llength [scan_stitch::loads $in_net]]} {
    utl::error FLW 925 "scan_stitch: scan_in\[$index\] already drives logic"
  }
  set previous [odb::dbNet_create $block "scan_chain_${index}_in"]
  scan_stitch::add_buffer $in_net $previous $in_port

  set position 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [scan_stitch::pin_net $inst QN]
    puts $map "$index\t$clock\t[incr position]\t[$inst getName]"
  }

  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    scan_stitch::prune $old
  }
  set out_net [scan_stitch::port_net $out_port]
  scan_stitch::add_buffer $previous $out_net $out_port
  utl::info FLW 926 "scan_stitch: chain $index, $clock, [llength $order] flops"
}
close $map
