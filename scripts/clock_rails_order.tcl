# The order in which the closure round's clock rail step takes the macro
# clock buffers, and where each one lands, on a routed input database.
# openroad -no_init -exit scripts/clock_rails_order.tcl, with
#   RAILS_DB   the closure round's input database (the routed 6_1_fill.odb)
#   RAILS_TCL  the clock rail step to run (flow/closure_clock_rails.tcl, or an
#              earlier version of it)
# It prints each buffer in the order taken with its object handle, then the
# step's moves, and reads nothing else, so that sessions can be compared: the
# handle holds the object's memory address, which the address space layout
# changes from one session to the next.
read_db $::env(RAILS_DB)
source $::env(RAILS_TCL)
set block [ord::get_db_block]
set index 0
foreach inst [macro_clock_buffers $block] {
  puts "order $index [$inst getName] $inst"
  incr index
}
move_clock_buffers_to_stacks $block
foreach inst [macro_clock_buffers $block] {
  lassign [$inst getLocation] x y
  puts "placed [$inst getName] $x $y"
}
