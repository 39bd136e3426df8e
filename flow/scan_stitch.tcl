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

  # values are 0, 1 or X, and a net without one is X
  variable value
  variable pending
  variable queue {}
  variable functions_of [dict create]
  variable unknown_flop

  proc level {net} {
    variable value
    if {$net ni {"" NULL} && [info exists value($net)]} {
      return $value($net)
    }
    return X
  }

  proc invert {level} {
    return [string map {0 1 1 0} $level]
  }

  # the liberty function of each output of a combinational master, as a proc
  proc functions {master} {
    variable functions_of
    if {[dict exists $functions_of $master]} {
      return [dict get $functions_of $master]
    }
    set found {}
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell ne "" && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
      foreach port [get_lib_pins -of_objects $cell] {
        set text [$port function]
        if {[sta::liberty_port_direction $port] ne "output" || $text eq ""} {
          continue
        }
        set pins [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $text]]
        set body [string map {* && + ||} [regsub -all {[A-Za-z_]\w*} $text {$&}]]
        set name ::scan_stitch::f_${master}_[get_name $port]
        proc $name $pins "expr {$body}"
        lappend found [list [get_name $port] $name $pins]
      }
    }
    dict set functions_of $master $found
    return $found
  }

  # Every combination of the X inputs is tried, and the result is X when
  # any of them can change it.
  proc apply {function levels} {
    set bits {}
    set unknown_at {}
    set index 0
    foreach level $levels {
      if {$level eq "X"} {
        lappend unknown_at $index
        lappend bits 0
      } else {
        lappend bits $level
      }
      incr index
    }
    set first ""
    for {set unknown 0} {$unknown < (1 << [llength $unknown_at])} {incr unknown} {
      set bit 0
      foreach at $unknown_at {
        lset bits $at [expr {($unknown >> $bit) & 1}]
        incr bit
      }
      set result [$function {*}$bits]
      if {$first eq ""} {
        set first $result
      } elseif {$result != $first} {
        return X
      }
    }
    return $first
  }

  proc set_level {net level} {
    variable value
    variable pending
    variable queue
    if {$net in {"" NULL} || [level $net] eq $level} {
      return
    }
    set value($net) $level
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![info exists pending($inst)]
          && [llength [functions [[$inst getMaster] getName]]]} {
        set pending($inst) 1
        lappend queue $inst
      }
    }
  }

  proc settle {} {
    variable pending
    variable queue
    for {set next 0} {$next < [llength $queue]} {incr next} {
      if {$next > 20000000} {
        utl::error FLW 932 "scan_stitch: logic values do not settle, a loop is likely"
      }
      set inst [lindex $queue $next]
      unset pending($inst)
      foreach output [functions [[$inst getMaster] getName]] {
        lassign $output pin function pins
        set levels {}
        foreach input $pins {
          lappend levels [level [pin_net $inst $input]]
        }
        set_level [pin_net $inst $pin] [apply $function $levels]
      }
    }
    set queue {}
  }

  # clock gates between a clock pin and its port
  proc clock_gates {net} {
    set gates {}
    for {set step 0} {$step < 64 && $net ni {"" NULL}} {incr step} {
      set iterm [driver $net]
      if {$iterm eq ""} {
        break
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates $inst
        set net [pin_net $inst CLK]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [pin_net $inst A]
      } else {
        break
      }
    }
    return $gates
  }

  # one clock edge for every flop at once, in functional mode (SE low)
  proc step {flops} {
    variable unknown_flop
    set updates {}
    foreach flop $flops {
      lassign $flop inst gates
      # most flops drive QN; the falling-edge flop of the register reset
      # synchronizer (DFFLQ) drives Q
      if {[$inst findITerm QN] ne "NULL"} {
        set present [invert [level [pin_net $inst QN]]]
      } else {
        set present [level [pin_net $inst Q]]
      }
      set next [level [pin_net $inst D]]
      foreach gate $gates {
        set open [apply ::tcl::mathop::| [list [level [pin_net $gate ENA]] [level [pin_net $gate SE]]]]
        if {$open eq "0" || ($open eq "X" && $present eq $next)} {
          set next $present
        } elseif {$open eq "X"} {
          set next X
        }
      }
      foreach {pin forced} {RESETN 0 SETN 1} {
        if {[$inst findITerm $pin] ne "NULL" && [level [pin_net $inst $pin]] ne "1"} {
          set next [expr {[level [pin_net $inst $pin]] eq "0" ? $forced : "X"}]
        }
      }
      if {"X" in [list $present $next]} {
        set unknown_flop($inst) 1
      }
      if {$next ne $present} {
        lappend updates $inst $next
      }
    }
    foreach {inst next} $updates {
      if {[$inst findITerm QN] ne "NULL"} {
        set_level [pin_net $inst QN] [invert $next]
      } else {
        set_level [pin_net $inst Q] $next
      }
    }
    return [expr {[llength $updates] / 2}]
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

# flops known after reset
# The last flop of a chain also drives scan_out in functional mode, so it
# must be known from the end of reset on. It must have a synchronous reset,
# which keeps the $_SDFF name from synthesis, and stay known through a 0, 1
# and X run of the idle design from the cells' liberty functions: reset held
# until the flops settle, then released for 64 cycles, macro outputs X. The
# run rejects reset flops that load unknown data right after reset.
set sequential {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    lappend sequential [list $inst [scan_stitch::clock_gates [scan_stitch::pin_net $inst CLK]]]
  } elseif {[llength [scan_stitch::functions [[$inst getMaster] getName]]]} {
    set scan_stitch::pending($inst) 1
    lappend scan_stitch::queue $inst
  }
}
if {[llength $scan_stitch::queue] == 0} {
  utl::error FLW 928 "scan_stitch: no cell has a liberty function, so values cannot be evaluated"
}
foreach {phase reset_level cycles} {reset 0 32 release 1 64} {
  foreach port [$block getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      scan_stitch::set_level [$port getNet] [expr {[regexp {rst_n$} [$port getName]] ? $reset_level : 0}]
    }
  }
  scan_stitch::settle
  array unset scan_stitch::unknown_flop
  for {set cycle 1} {$cycle <= $cycles} {incr cycle} {
    set changed [scan_stitch::step $sequential]
    scan_stitch::settle
    if {$changed == 0} {
      break
    }
  }
}
set known_flops 0
foreach entry $flops {
  set inst [lindex $entry 0]
  if {[string match {*$_SDFF*} [$inst getName]] && ![info exists scan_stitch::unknown_flop($inst)]} {
    set known_flop($inst) 1
    incr known_flops
  }
}
utl::info FLW 927 "scan_stitch: $known_flops of [llength $flops] scan flops have a reset and stay known when idle"

# synchronizer first stages
foreach entry $flops {
  set stage [lindex $entry 0]
  set source [scan_stitch::source_flop [scan_stitch::pin_net $stage D]]
  if {$source ne "" && [scan_stitch::clock_root [scan_stitch::pin_net $source CLK]] ne
      [scan_stitch::clock_root [scan_stitch::pin_net $stage CLK]]} {
    set first_stage($stage) 1
  }
}

# flops that may end a chain, kept for the stitch by leaf group after the tree
set ends [open $::env(RESULTS_DIR)/scan_ends.tsv w]
puts $ends "instance"
foreach entry $flops {
  set inst [lindex $entry 0]
  if {[info exists known_flop($inst)] && ![info exists first_stage($inst)]} {
    puts $ends [$inst getName]
  }
}
close $ends

# chain ends
# A chain that ends on another flop, or on a synchronizer's first stage,
# moves the nearest known flop of its clock to its end, from its own order
# or from inside another chain.
set chain_total [llength $chains]
for {set chain 0} {$chain < $chain_total} {incr chain} {
  lassign [lindex $chains $chain] chain_clock($chain) chain_order($chain)
  foreach inst $chain_order($chain) {
    set chain_of($inst) $chain
  }
}
set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < $chain_total} {incr chain} {
  set last [lindex $chain_order($chain) end]
  if {[info exists known_flop($last)] && ![info exists first_stage($last)]} {
    set fixed($last) 1
    continue
  }
  lassign [$last getLocation] x y
  set best ""
  set best_distance inf
  foreach entry [dict get $clocks $chain_clock($chain)] {
    lassign $entry inst flop_x flop_y
    if {![info exists known_flop($inst)] || [info exists first_stage($inst)] || [info exists fixed($inst)]
        || $inst eq [lindex $chain_order($chain_of($inst)) end]} {
      continue
    }
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 930 "scan_stitch: no known flop of $chain_clock($chain) is left to end a chain"
  }
  set owner $chain_of($best)
  set chain_order($owner) [lsearch -all -inline -not -exact $chain_order($owner) $best]
  lappend chain_order($chain) $best
  set chain_of($best) $chain
  set fixed($best) 1
  utl::info FLW 931 "scan_stitch: [$best getName] ends a chain in place of [$last getName],\
    [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}
set chains {}
for {set chain 0} {$chain < $chain_total} {incr chain} {
  lappend chains [list $chain_clock($chain) $chain_order($chain)]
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
  utl::info FLW 926 "scan_stitch: chain $index, $clock, [llength $order] flops, last [[lindex $order end] getName]"
}
close $map
