source [file join [file dirname [info script]] handoff_load.tcl]
set out $::env(HANDOFF_OUT)

# The integration constraints are read alone, in a session of their own, and
# must resolve to exactly what the functional constraints gave sign-off.
read_sdc $out/mcs.sdc
write_sdc -no_timestamp $out/mcs_resolved.sdc

# write_sdc lists the memories' derates in no fixed order, so the lines are
# compared as sorted sets
proc lines_of {path} {
  set file [open $path]
  set lines [lsort [split [string trim [read $file]] \n]]
  close $file
  return $lines
}

set expected [lines_of $out/func_resolved.sdc]
set written [lines_of $out/mcs_resolved.sdc]
set missing {}
set extra {}
foreach line $expected {
  if {[lsearch -exact -sorted $written $line] < 0} {
    lappend missing $line
  }
}
foreach line $written {
  if {[lsearch -exact -sorted $expected $line] < 0} {
    lappend extra $line
  }
}
foreach line [lrange $missing 0 4] {
  puts "only in the functional constraints: $line"
}
foreach line [lrange $extra 0 4] {
  puts "only in the hand-off constraints: $line"
}
if {[llength $missing] || [llength $extra] || [llength $expected] != [llength $written]} {
  puts "FAIL handoff sdc: [llength $missing] functional lines missing, [llength $extra] lines added"
  exit 1
}
puts "PASS handoff sdc: the integration constraints resolve to the functional ones, [llength $expected] lines"
