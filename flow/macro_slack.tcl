# worst setup slack at SS of the paths that the macros launch and capture
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
source $::env(VIA_RC_TCL)
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
puts "macros [llength $macros]"
foreach {side option} {launched -from captured -to} {
  set paths [find_timing_paths $option $macros -path_delay max -corner slow -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "FAIL macro slack: no path $side by a macro"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "macro slack %s: %.1f ps, %s to %s" $side [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_worst_slack -max -digits 2
