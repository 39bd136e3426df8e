# libraries of the hand-off corners, named as sign-off names them
set kit_corner {SS WC TT TC FF BC}
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set kit [dict get $kit_corner $corner]
  foreach library [concat $::env(${kit}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}

read_db $::env(HANDOFF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# A database without extracted parasitics (placed, for a trial) is timed
# on placement estimates.
proc read_parasitics {corners} {
  foreach corner $corners {
    set spef $::env(HANDOFF_SPEF_$corner)
    if {$spef eq ""} {
      puts "handoff: $corner on placement estimates"
      estimate_parasitics -placement
    } else {
      puts "handoff: $corner from $spef"
      read_spef -corner $corner $spef
    }
  }
}

# a generated view names its generator and its database on its first line
proc note_source {path comment_start comment_end} {
  set file [open $path]
  set text [read $file]
  close $file
  set script [file join flow [file tail [info script]]]
  set file [open $path w]
  puts $file "$comment_start written by $script from $::env(HANDOFF_SOURCE)$comment_end"
  puts -nonewline $file $text
  close $file
}
