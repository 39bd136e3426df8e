# Slew of long wires on the extraction.
# repair_design reads the wire of each net from its own estimate, and a
# session that read the extraction from SPEF has none (EST-0027: wire load
# models), so a net whose slew comes from a long wire passes it unseen: in
# run route_grid2 six write data nets run 137 um from their AO222 drivers to
# a register file's pins, at 328 to 358 ps against 320 at sign-off. Here the
# extraction's slew at every signal driver is read, and a driver over the
# limit less the margin gets a buffer halfway between it and its loads'
# centre. The buffers are new cells, so the caller legalizes and routes them.
proc repair_wire_slew {margin buffer_cell prefix} {
  set limit [expr {320.0 * (1.0 - $margin / 100.0)}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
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
    if {$driver eq "NULL" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend nets [list $net $driver $loads $slew]
    }
  }
  set count 0
  set index 0
  foreach item $nets {
    lassign $item net driver loads slew
    set x 0
    set y 0
    foreach load $loads {
      lassign [$load getAvgXY] found lx ly
      set x [expr {$x + $lx}]
      set y [expr {$y + $ly}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    lassign [$driver getAvgXY] found dx dy
    set mx [expr {($x + $dx) / 2.0 / $dbu}]
    set my [expr {($y + $dy) / 2.0 / $dbu}]
    # insert_buffer stops with a segmentation fault in makeNewInstName on
    # this database, so the buffer is made by hand, under a name that an
    # earlier round has not taken
    while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] ${prefix}_$index]
    set module [[$driver getInst] getModule]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
      $module addInst $buffer
    }
    set inner [odb::dbNet_create $block ${prefix}_net_$index]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($mx * $dbu)}] [expr {int($my * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts "wire slew: [[$driver getInst] getName] [format %.1f $slew] ps, buffer at ([format %.2f $mx], [format %.2f $my])"
    incr count
    incr index
  }
  puts "wire slew: $count drivers over [format %.0f $limit] ps on the extraction buffered"
  return $count
}
