# Picture data of a routed database, in the form that scripts/place_picture.py
# draws: outline, macros, the cells' area on a 2 um grid, the signal pins and
# the M9 supply straps. Run by make layout-picture on LAYOUT_PICTURE_ODB.
read_db $::env(LAYOUT_PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {2 * $dbu}]
set file [open $::env(LAYOUT_PICTURE_TSV) w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $file "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
puts $file "core\t[$core xMin]\t[$core yMin]\t[$core xMax]\t[$core yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $file "blockage\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
set density [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $file "macro\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$inst getOrient]"
  } elseif {[$master getType] eq "CORE"} {
    set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
    dict incr density $key [expr {[$box getDX] * [$box getDY]}]
  }
}
dict for {key area} $density {
  lassign [split $key ,] column row
  puts $file "density\t[expr {$column * $bin}]\t[expr {$row * $bin}]\t$bin\t[format %.3f [expr {$area / double($bin * $bin)}]]"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $file "pin\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        puts $file "strap\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t$net"
      }
    }
  }
}
close $file
