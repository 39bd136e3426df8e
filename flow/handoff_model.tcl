source [file join [file dirname [info script]] handoff_load.tcl]
set out $::env(HANDOFF_OUT)

# one corner a session, or every view gets the slow clock-to-output
if {[llength $corners] != 1} {
  utl::error FLW 951 "handoff: a timing model needs one corner, not $corners"
}
set corner [string tolower $corners]
read_sdc $out/model.sdc
read_parasitics $corners
write_timing_model -library_name mcs_$corner -cell_name mcs $out/mcs_$corner.lib
note_source $out/mcs_$corner.lib "/*" " */"
