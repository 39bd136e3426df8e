set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# every macro has its pins on its left edge, on M4, so the origin goes on the
# 0.048 um M4 pitch to put them on tracks
proc put_macro {name x y orientation} {
  set y [expr {round($y * 1000 / 48.0) * 48 / 1000.0}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

proc box_of {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst $name] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# columns from the west edge
set west_band $::env(FLOORPLAN_WEST_BAND)
set residue_x [expr {$core_x0 + $west_band}]
set residue_width $::env(FLOORPLAN_RESIDUE_WIDTH)
set halo $::env(MACRO_ROWS_HALO_X)
# the halos of the column and the table rows meet, so no strip of rows too
# narrow for the supply straps is left between them
set table_x [expr {$residue_x + $residue_width + 2 * $halo}]
set table_channel $::env(FLOORPLAN_TABLE_CHANNEL)

# group table, banks 0 to 3 on the south edge and 4 to 7 on the north edge,
# each pair facing across its channel with pins inward, backs abutted
set table [macros_of fakeram_256x128]
lassign [macro_size fakeram_256x128] table_w table_h
set table_channels {}
foreach row {south north} first {0 4} {
  if {$row eq "south"} {
    set y [expr {ceil($core_y0 / 0.048) * 0.048}]
  } else {
    set y [expr {floor(($core_y1 - $table_h) / 0.048) * 0.048}]
  }
  set x $table_x
  foreach pair {0 1} {
    set left [lindex $table [expr {$first + 2 * $pair}]]
    set right [lindex $table [expr {$first + 2 * $pair + 1}]]
    put_macro $left $x $y MY
    set x [expr {$x + $table_w + $table_channel}]
    put_macro $right $x $y R0
    set x [expr {$x + $table_w}]
    lappend table_channels [list $left $right $row]
  }
}

# residue store, one column: bitmap banks 0 and 1, the context banks, then
# bitmap banks 2 and 3, each bank's low and high macros facing across a channel
set bitmap [macros_of fakeregfile_128x64]
set context [macros_of fakeram7_256x34]
lassign [macro_size fakeregfile_128x64] bitmap_w bitmap_h
lassign [macro_size fakeram7_256x34] context_w context_h
set context_gap $::env(FLOORPLAN_CONTEXT_GAP)
set column_height [expr {4 * $bitmap_h + $context_h + 2 * $context_gap}]
set y [expr {($core_y0 + $core_y1 + $column_height) / 2.0}]
set residue_stacks {}
foreach group {{bitmap 0 1} context {bitmap 2 3}} {
  if {$group eq "context"} {
    set y [expr {$y - $context_gap - $context_h}]
    put_macro [lindex $context 0] $residue_x $y MY
    put_macro [lindex $context 1] [expr {$residue_x + $residue_width - $context_w}] $y R0
    lappend residue_stacks [list [lrange $context 0 0] [lrange $context 1 1]]
    set y [expr {$y - $context_gap}]
    continue
  }
  set lows {}
  set highs {}
  foreach bank [lrange $group 1 end] {
    set y [expr {$y - $bitmap_h}]
    set pair [lrange $bitmap [expr {2 * $bank}] [expr {2 * $bank + 1}]]
    set low [lsearch -inline -glob $pair *low*]
    set high [lsearch -inline -glob $pair *high*]
    put_macro $low $residue_x $y MY
    put_macro $high [expr {$residue_x + $residue_width - $bitmap_w}] $y R0
    lappend lows $low
    lappend highs $high
  }
  lappend residue_stacks [list $lows $highs]
}

# halos keep cells four rows from every macro, as instance halos because the
# macro placer stops (MPL-0065) on blockages over a macro's edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set margin [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
  }
}

# blockages keep every cell out of the channel mouths, where the pin wires fan
# out, and leave the channels open because repair puts buffers over the macros
# and only the channel rows are near enough to legalize them
set mouth $::env(FLOORPLAN_MOUTH)
set mouths {}
foreach channel $table_channels {
  lassign $channel left right row
  lassign [box_of $left] x0 y0 x_left y1
  lassign [box_of $right] x_right
  set opening [expr {$row eq "south" ? $y1 : $y0}]
  lappend mouths [list $x_left [expr {$opening - $mouth}] $x_right [expr {$opening + $mouth}]]
}
foreach stack $residue_stacks {
  lassign $stack lefts rights
  set x_left [lindex [box_of [lindex $lefts 0]] 2]
  set x_right [lindex [box_of [lindex $rights 0]] 0]
  set top [lindex [box_of [lindex $lefts 0]] 3]
  set bottom [lindex [box_of [lindex $lefts end]] 1]
  foreach opening [list $top $bottom] {
    lappend mouths [list $x_left [expr {$opening - $mouth}] $x_right [expr {$opening + $mouth}]]
  }
}

# the rows under a mouth are cut too, or tap cells land inside the blockage
# and fail the placement check (DPL-0004)
foreach area $mouths {
  create_blockage -region $area
  lassign [lmap value $area {expr {round($value * $dbu)}}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    lassign [$row getOrigin] origin_x origin_y
    set site [$row getSite]
    set spacing [$row getSpacing]
    set left_sites [expr {max(0, ($x0 - $origin_x) / $spacing)}]
    set right_first [expr {min([$row getSiteCount], ($x1 - $origin_x + $spacing - 1) / $spacing)}]
    set right_sites [expr {[$row getSiteCount] - $right_first}]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction $left_sites $spacing
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $right_first * $spacing}] $origin_y \
        $orient $direction $right_sites $spacing
    }
  }
}
