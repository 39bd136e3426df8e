# Setup by threshold voltage alone, on a routed database.
# A cell of another threshold voltage has the same outline and pins in this
# kit, so a swap needs no new placement or routing, only new views.
# (repair_timing -sequence vt_swap stopped with a segmentation fault on the
# derivative's closed database, so the swaps are made here.)
# The worst setup path under the margin is taken, and its combinational cell
# with the largest stage delay that can still move one step faster (RVT to
# LVT, LVT to SLVT) is swapped; the path is then timed again. Sequential cells
# keep their threshold (the kit update bans its SLVT flops), and so do clock
# tree cells and clock gates. A swap that takes the worst hold slack of every
# corner below the hold margin, or below where it stood, is undone.
proc vt_faster {master_name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master_name]} {
      return [string range $master_name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# worst hold slack of every corner, in the SDC's time unit
proc worst_hold {} {
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
  return [get_property $path slack]
}

# the worst setup path under the margin: its slack, endpoint and its
# stages as {database instance, stage delay}, read before any change
proc worst_setup_stages {margin} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  if {$path eq "" || [get_property $path slack] >= $margin} {
    return {}
  }
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set stages {}
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $last ne ""} {
      lappend stages [list [sta::sta_to_db_inst [get_cells -of_objects $pin]] [expr {$arrival - $last}]]
    }
    set last $arrival
  }
  return [list $slack $endpoint $stages]
}

proc repair_setup_vt {setup_margin hold_margin dont_use max_swaps} {
  set db [ord::get_db]
  set swaps {}
  set undone 0
  set tried [dict create]
  while {[llength $swaps] < $max_swaps} {
    set worst [worst_setup_stages $setup_margin]
    if {$worst eq ""} {
      break
    }
    lassign $worst slack endpoint stages
    set swapped 0
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      set inst [lindex $stage 0]
      set name [$inst getName]
      if {[dict exists $tried $name]} {
        continue
      }
      set master [$inst getMaster]
      set lib_cell [$master getName]
      if {[$master isSequential] || [string match clock_* $name] || [string match ICG* $lib_cell]} {
        continue
      }
      set faster [vt_faster $lib_cell]
      if {$faster eq "" || [$db findMaster $faster] eq "NULL"} {
        continue
      }
      set banned 0
      foreach pattern $dont_use {
        if {[string match $pattern $faster]} {
          set banned 1
        }
      }
      if {$banned} {
        continue
      }
      set hold_before [worst_hold]
      $inst swapMaster [$db findMaster $faster]
      set hold_after [worst_hold]
      if {$hold_after < min($hold_before, $hold_margin)} {
        $inst swapMaster $master
        dict set tried $name 1
        incr undone
        continue
      }
      lappend swaps "$name $lib_cell -> $faster (endpoint $endpoint at [format %.2f $slack] ps)"
      set swapped 1
      break
    }
    if {!$swapped} {
      puts "vt swap: nothing left to swap on the path to $endpoint at [format %.2f $slack] ps"
      break
    }
  }
  foreach swap $swaps {
    puts "vt swap: $swap"
  }
  puts "vt swap: [llength $swaps] cells made faster, $undone swaps undone for hold"
  return [llength $swaps]
}
