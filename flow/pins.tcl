set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# port bits in bus order, one scalar after another
proc port_bits {patterns} {
  set block [ord::get_db_block]
  set bits {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq ""} {
      utl::error FLW 901 "no port matches $pattern"
    }
    lappend bits {*}[lsort -dictionary $matched]
  }
  return $bits
}

proc on_track {layer_name coordinate axis} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set track [expr {round(($coordinate * $dbu - $origin) / double($step))}]
  return [expr {($origin + $track * $step) / double($dbu)}]
}

# pins go in order from the first end of the span to the second, spread
# evenly, each layer of the list taken in turn
proc place_edge {bits edge from to layers} {
  set block [ord::get_db_block]
  set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set count [llength $bits]
  set pitch [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set index 0
  foreach bit $bits {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + $index * $pitch}]
    switch $edge {
      west {
        set location [list 0.0 [on_track $layer $along y]]
      }
      east {
        set location [list $die_width [on_track $layer $along y]]
      }
      south {
        set location [list [on_track $layer $along x] 0.0]
      }
    }
    place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# ingress, west edge, ing0 northmost, centred on the lane band
set ingress {}
foreach port {0 1 2 3} {
  lappend ingress {*}[port_bits [list ing${port}_valid ing${port}_ready ing${port}_desc*]]
}
set ingress_pitch 0.48
set ingress_span [expr {([llength $ingress] - 1) * $ingress_pitch}]
set middle [expr {$die_height / 2.0}]
place_edge $ingress west [expr {$middle + $ingress_span / 2.0}] [expr {$middle - $ingress_span / 2.0}] {M4}

# egress and return, east edge, egr0 northmost, the return between egr7 and egr8
set egress {}
foreach port {0 1 2 3 4 5 6 7 ret 8 9 10 11 12 13 14 15} {
  if {$port eq "ret"} {
    lappend egress {*}[port_bits {ret_valid ret_ready ret_desc*}]
  } else {
    lappend egress {*}[port_bits [list egr${port}_valid egr${port}_ready egr${port}_copy*]]
  }
}
set edge_clearance 3.0
place_edge $egress east [expr {$core_y1 - $edge_clearance}] [expr {$core_y0 + $edge_clearance}] {M4 M6}

# clock, reset and test controls, middle of the south edge
set middle [expr {$die_width / 2.0}]
place_edge [port_bits {scan_en clk rst_n test_mode}] south [expr {$middle - 1.5}] [expr {$middle + 1.5}] {M5}

# register port, south edge under the west band
set register [port_bits {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}]
place_edge $register south [expr {$core_x0 + $edge_clearance}] [expr {$core_x0 + 40.0}] {M5}

# scan chains are stitched in stripes from west to east, each starting and
# ending at the south edge, so their ports spread along the whole edge with
# the register port chain, the last, at the west end
set last [expr {[llength [port_bits {scan_in*}]] - 1}]
set scan [list "scan_in\[$last\]" "scan_out\[$last\]"]
for {set chain 0} {$chain < $last} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge $scan south [expr {$core_x0 + $edge_clearance}] [expr {$core_x1 - $edge_clearance}] {M7}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "port [$bterm getName] has no pin"
  }
}
