set block [ord::get_db_block]

# scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 911 "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# flops to swap
set plain {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {u_reset_sync[./](g_fall[./]|g_rise[./])?(sample_q|accept_q|enable_q)} [$inst getName]]} {
    # reset synchronizers stay off the chains
    incr kept
  } elseif {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} $master]} {
    lappend plain $inst
  } elseif {[regexp {^(DFFASRHQNx1|SDFHx[1-4])_} $master]} {
    incr kept
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    utl::error FLW 912 "scan_swap: [$inst getName] is a $master, which has no scan twin"
  }
}

# SDFH has the pins of DFFHQN plus SE and SI, so swapMaster refuses it. Each
# flop is rebuilt under its own name instead, with SI on its own QN until the
# chains are stitched.
foreach inst $plain {
  set name [$inst getName]
  set master [$inst getMaster]
  regsub {^DFFHQN} [$master getName] SDFH scan_name
  set scan_master [[ord::get_db] findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 913 "scan_swap: $scan_name is not in the libraries"
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {![dict exists $pins QN]} {
    dict set pins QN [odb::dbNet_create $block ${name}_qn]
  }
  set module [$inst getModule]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan
  }
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  dict for {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  [$scan findITerm SI] connect [dict get $pins QN]
}

utl::info FLW 914 "scan_swap: [llength $plain] flops swapped for scan flops, $kept synchronizer or scan flops kept"
