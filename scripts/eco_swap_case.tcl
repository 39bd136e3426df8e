# A case for the ECO's swap and rebuild of banned masters: one instance of
# each master that $::env(ECO_KIT)/banned.tsv lists, every signal pin on a
# port of its own. The ECO's own code (the sections of eco/eco.tcl that
# scripts/eco_swap_check.py cuts out into $::env(ECO_SECTIONS)) then runs on
# it, and the netlists before and after are written to $::env(RESULTS_DIR).
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach multibit {DFFHQNH2V2X DFFHQNV2X DFFHQNV4X} {
  read_lef $platform/lef/asap7sc7p5t_${multibit}.lef
}

# The case is built in the database alone, which the timer does not see,
# so its netlist is written from the database.
proc write_case {path} {
  set block [ord::get_db_block]
  set out [open $path w]
  set ports {}
  foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
  }
  puts $out "module [$block getName] ([join $ports {, }]);"
  foreach bterm [$block getBTerms] {
    puts $out "  [string map {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]] [$bterm getName];"
  }
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]] == 0} {
      puts $out "  wire [$net getName];"
    }
  }
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins ".[[$iterm getMTerm] getName]([[$iterm getNet] getName])"
      }
    }
    puts $out "  [[$inst getMaster] getName] [$inst getName] ([join $pins {, }]);"
  }
  puts $out "endmodule"
  close $out
}

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip eco_swap_case]

set table [open $::env(ECO_KIT)/banned.tsv]
gets $table
set count 0
while {[gets $table line] >= 0} {
  set master_name [lindex [split $line \t] 0]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 941 "eco case: no LEF master $master_name"
  }
  set inst [odb::dbInst_create $block $master u_$master_name]
  $inst setLocation [expr {$count * 2000}] 0
  $inst setPlacementStatus PLACED
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name u_${master_name}_[$mterm getName]
    set net [odb::dbNet_create $block $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [$mterm getIoType]
    [$inst findITerm [$mterm getName]] connect $net
  }
  incr count
}
close $table
puts "eco case: $count instances, one of each banned master"
write_case $::env(RESULTS_DIR)/before.v

source $::env(ECO_SECTIONS)

write_case $::env(RESULTS_DIR)/after.v
