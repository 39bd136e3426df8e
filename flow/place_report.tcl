source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sta returns seconds
proc slack_ps {min_max} {
  return [format %.1f [expr {[sta::worst_slack_cmd $min_max] * 1e12}]]
}

proc tns_ps {min_max} {
  return [format %.0f [expr {[sta::total_negative_slack_cmd $min_max] * 1e12}]]
}

# timing on placement parasitics
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_hold.rpt
set summary [dict create wns [slack_ps max] tns [tns_ps max] hold [slack_ps min] \
  setup_endpoints [sta::endpoint_violation_count max] hold_endpoints [sta::endpoint_violation_count min]]

# cells and area
set cells 0
set cell_area 0
set macro_area 0
set flops 0
set vt [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr vt $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
dict set summary cells $cells
dict set summary cell_area [format %.0f $cell_area]
dict set summary flops $flops
dict set summary utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict set summary slvt_pct [format %.1f [expr {100.0 * [dict get $vt SL] / $cells}]]

# congestion and timing on a global route
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup_grt.rpt
dict set summary wns_grt [slack_ps max]
dict set summary tns_grt [tns_ps max]

# supply connectivity, with the extraction rules' resistance on M8 and M9,
# which the platform leaves at zero (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  dict set summary [string tolower $net]_connected [expr {![catch {check_power_grid -net $net}]}]
}

set file [open $reports/place_summary.txt w]
dict for {key value} $summary {
  puts $file "$key $value"
}
close $file
puts "place summary: $summary"

# picture data: macros, channel blockages and the cell area on a 2 um grid
set bin [expr {2 * $dbu}]
set file [open $reports/place_picture.tsv w]
set die [$block getDieArea]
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
close $file
