read_db $::env(RESULTS_DIR)/$::env(DROP_STAGE).odb
global_connect
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_sdc $::env(RESULTS_DIR)/$::env(DROP_STAGE).sdc
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# M8 and M9 take sign-off's resistance, which the platform leaves at zero
set_layer_rc -layer M8 -resistance 1e-2
set_layer_rc -layer M9 -resistance 1e-2
set_layer_rc -via V9 -resistance 6.3e-3

# workload activity
# The file is the activity that a sign-off power run wrote for this placed
# database. Its names join the hierarchy with dots, as the pins below are
# matched.
set activity [dict create]
set file [open $::env(DROP_ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [string map {\\ {}} $name] [list $density $duty]
  }
}
close $file
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    sta::set_power_pin_activity $pin {*}[dict get $activity $name]
  }
}
foreach port [get_ports *] {
  if {[dict exists $activity [get_full_name $port]]} {
    sta::set_power_input_port_activity $port {*}[dict get $activity [get_full_name $port]]
  }
}

# instance power
# The solver leaves out the user activity, so each instance gets its power
# from the timer here, and each macro the power of the limits.
set macro_mw {fakeram_256x128 4.0 fakeregfile_128x64 2.0 fakeram7_256x34 1.5}
set block [ord::get_db_block]
set cell_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set watts [expr {[dict get $macro_mw $master] * 1e-3}]
  } elseif {[set cell [get_cells -quiet [$inst getName]]] ne ""} {
    set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    set cell_mw [expr {$cell_mw + 1e3 * $watts}]
  } else {
    continue
  }
  if {$watts > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
}
puts [format "cells %.2f mW" $cell_mw]

# sources
# The nets are fed only at the bump points of the sign-off configuration,
# which become their pins in place of the M9 straps.
set toml [read [open $::env(DROP_TOML)]]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set half [expr {round(0.2 * $dbu)}]
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  foreach bterm [$supply getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
  set bterm [odb::dbBTerm_create $supply ${net}_bumps]
  $bterm setSigType [$supply getSigType]
  set bpin [odb::dbBPin_create $bterm]
  regexp "sources.$net = \\\[(.*?)\n\\\]" $toml -> points
  foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $points] {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $bpin setPlacementStatus FIRM
  analyze_power_grid -net $net -voltage_file $::env(REPORTS_DIR)/drop_$::env(DROP_STAGE)_$net.csv
}
