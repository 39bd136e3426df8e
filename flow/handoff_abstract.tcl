source [file join [file dirname [info script]] handoff_load.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
set out $::env(HANDOFF_OUT)

# supply pins on M8 as well as M9
# The grid makes pins of its M9 straps only. The M8 straps of each net are
# added as pins of that net too, in this session alone, so that the chip's
# grid may join the block on either layer.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {"M8" in $layers} {
    continue
  }
  set straps 0
  foreach swire [[$bterm getNet] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE" || [[$wire getTechLayer] getName] ne "M8"} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  puts "handoff: [$bterm getName] has [llength [$bterm getBPins]] pins, $straps of them M8 straps"
}

write_abstract_lef -bloat_occupied_layers $out/mcs.lef
note_source $out/mcs.lef "#" ""
write_verilog -remove_cells [find_physical_only_masters] $out/mcs.v
