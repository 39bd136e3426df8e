# Chains are stitched again once the tree is built, so that neighbours on a
# chain share a leaf clock net. Chains stitched by place alone cross a leaf
# group at nearly every flop, and each crossing between groups of different
# arrival needs hold buffers on the scan input.
namespace eval scan_restitch {
  variable block [ord::get_db_block]

  proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : $net}]
  }

  # scan inputs behind a net, through buffers
  proc scan_loads {net {depth 6}} {
    set found {}
    if {$net eq ""} {
      return $found
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {$depth > 0 && [string match BUF* [[$inst getMaster] getName]]} {
        lappend found {*}[scan_loads [pin_net $inst Y] [expr {$depth - 1}]]
      }
    }
    return $found
  }

  # removes buffers left without loads
  proc prune {net} {
    if {$net eq ""} {
      return
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    if {[llength [$net getBTerms]]} {
      return
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set upstream [pin_net $inst A]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        prune $upstream
        return
      }
    }
  }

  # flops of a group in the direction of travel
  proc by_height {flops north} {
    set entries {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      lappend entries [list $inst $y]
    }
    set order [lsort -real -index 1 {*}[expr {$north ? "" : "-decreasing"}] $entries]
    return [lmap entry $order {lindex $entry 0}]
  }
}

set block $scan_restitch::block
set chain_limit 450

# chains as stitched at placement
set ports {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    lappend ports $index
  }
}
set ports [lsort -integer $ports]
foreach index $ports {
  set head [lindex [scan_restitch::scan_loads [[$block findBTerm "scan_in\[$index\]"] getNet]] 0]
  if {$head eq ""} {
    utl::error FLW 941 "scan_restitch: scan_in\[$index\] reaches no scan input"
  }
  set chain_head($index) [$head getNet]
  set members {}
  set iterm $head
  while {$iterm ne ""} {
    set inst [$iterm getInst]
    if {[info exists chain_of($inst)]} {
      utl::error FLW 942 "scan_restitch: chain $index loops at [$inst getName]"
    }
    set chain_of($inst) $index
    lappend members $inst
    set next [scan_restitch::scan_loads [scan_restitch::pin_net $inst QN]]
    if {[llength $next] > 1} {
      utl::error FLW 943 "scan_restitch: [$inst getName] feeds [llength $next] scan inputs"
    }
    set iterm [lindex $next 0]
  }
  set chain_members($index) $members
}

# flops that may end a chain, from the stitch at placement
set ends [open $::env(RESULTS_DIR)/scan_ends.tsv]
gets $ends
while {[gets $ends name] >= 0} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set may_end($inst) 1
  }
}
close $ends

# The register port chain is left as it is. The core chains are rebuilt from
# whole leaf groups, in stripes from west to east by the group's middle, each
# running north through its western half and back south through its eastern
# half, as the stitch at placement does with single flops.
set register_chain [lindex $ports end]
set core_ports [lrange $ports 0 end-1]
set groups [dict create]
set flop_count 0
foreach index $core_ports {
  foreach inst $chain_members($index) {
    dict lappend groups [[scan_restitch::pin_net $inst CLK] getName] $inst
    incr flop_count
  }
}
set entries {}
dict for {leaf flops} $groups {
  set x 0
  set y 0
  foreach inst $flops {
    lassign [$inst getLocation] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  lappend entries [list $leaf [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}] [llength $flops]]
}
set entries [lsort -real -index 1 $entries]

# stripes of about equal count, each group whole
set stripe_count [llength $core_ports]
set stripes [lrepeat $stripe_count {}]
set counted 0
foreach entry $entries {
  set size [lindex $entry 3]
  set stripe [expr {min($stripe_count - 1, int(($counted + $size / 2.0) * $stripe_count / $flop_count))}]
  lset stripes $stripe [concat [lindex $stripes $stripe] [list $entry]]
  incr counted $size
}

# the core ports from west to east, as at placement
set ports_by_x {}
foreach index $core_ports {
  lassign [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] found x y
  lappend ports_by_x [list $index $x]
}
set west_to_east [lmap entry [lsort -integer -index 1 $ports_by_x] {lindex $entry 0}]

set crossings_before 0
set crossings_after 0
foreach index $core_ports {
  set previous ""
  foreach inst $chain_members($index) {
    set leaf [[scan_restitch::pin_net $inst CLK] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_before
    }
    set previous $leaf
  }
}

set stripe 0
foreach index $west_to_east {
  set part [lindex $stripes $stripe]
  incr stripe
  set size 0
  foreach entry $part {
    incr size [lindex $entry 3]
  }
  if {$size > $chain_limit || $size == 0} {
    utl::error FLW 944 "scan_restitch: stripe of chain $index holds $size flops"
  }

  # north through the western groups, south through the eastern ones
  set north {}
  set south {}
  set taken 0
  foreach entry $part {
    if {$taken < $size / 2} {
      lappend north $entry
    } else {
      lappend south $entry
    }
    incr taken [lindex $entry 3]
  }
  set order {}
  foreach entry [lsort -real -index 2 $north] {
    lappend order {*}[scan_restitch::by_height [dict get $groups [lindex $entry 0]] 1]
  }
  foreach entry [lsort -real -decreasing -index 2 $south] {
    lappend order {*}[scan_restitch::by_height [dict get $groups [lindex $entry 0]] 0]
  }

  set new_order($index) $order
}

# The last flop must be able to end a chain, so the latest such flop in the
# order moves there, or else the nearest one from another chain.
foreach index $west_to_east {
  set order $new_order($index)
  set last_at -1
  for {set at [expr {[llength $order] - 1}]} {$at >= 0} {incr at -1} {
    if {[info exists may_end([lindex $order $at])]} {
      set last_at $at
      break
    }
  }
  if {$last_at >= 0} {
    set last [lindex $order $last_at]
    set new_order($index) [concat [lreplace $order $last_at $last_at] [list $last]]
    continue
  }
  lassign [[lindex $order end] getLocation] x y
  set best ""
  set best_distance inf
  foreach other $west_to_east {
    if {$other == $index} {
      continue
    }
    foreach inst [lrange $new_order($other) 0 end-1] {
      if {[info exists may_end($inst)]} {
        lassign [$inst getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
          set best $inst
          set best_distance $distance
          set owner $other
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 945 "scan_restitch: no flop is left to end chain $index"
  }
  set new_order($owner) [lsearch -all -inline -not -exact $new_order($owner) $best]
  lappend new_order($index) $best
}

# old tails drive the scan outputs through their port buffers
foreach index $core_ports {
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set port_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    utl::error FLW 946 "scan_restitch: scan_out\[$index\] has no port buffer"
  }
  set out_buffer($index) $port_buffer
}

# stitching
set emptied {}
foreach index $core_ports {
  set previous $chain_head($index)
  foreach inst $new_order($index) {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      lappend emptied [$old getName]
    }
    set previous [scan_restitch::pin_net $inst QN]
  }
  set input [$out_buffer($index) findITerm A]
  set old [$input getNet]
  if {$old ne $previous} {
    $input disconnect
    $input connect $previous
    lappend emptied [$old getName]
  }
}
set pruned [llength [$block getInsts]]
foreach name [lsort -unique $emptied] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    scan_restitch::prune $net
  }
}
set pruned [expr {$pruned - [llength [$block getInsts]]}]

foreach index $core_ports {
  set previous ""
  foreach inst $new_order($index) {
    set leaf [[scan_restitch::pin_net $inst CLK] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_after
    }
    set previous $leaf
  }
}

# the chain map for the checks
set map [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $map "chain\tclock\tposition\tinstance"
foreach index $ports {
  set order [expr {$index == $register_chain ? $chain_members($index) : $new_order($index)}]
  set position 0
  foreach inst $order {
    puts $map "$index\t[expr {$index == $register_chain ? "reg_clk" : "clk"}]\t[incr position]\t[$inst getName]"
  }
}
close $map
utl::info FLW 947 "scan_restitch: [llength $core_ports] core chains over [dict size $groups] leaf groups,\
  leaf crossings $crossings_before before and $crossings_after after, $pruned buffers removed"
