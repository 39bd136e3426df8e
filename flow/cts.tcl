# clock wires on m5
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at about 19, so the stock figure builds a deeper tree than needed.
set_wire_rc -clock -layer M5

# macro clock pins leave the tree
# The tree builder gives the macros a tree of their own, balanced only
# coarsely against the flops, so the pins are disconnected here and hung on
# the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "[llength $::macro_clock_pins] macro clock pins taken off the clock nets"
