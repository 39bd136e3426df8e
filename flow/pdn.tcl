add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: M1 and M2 rails joined to M9 straps by via stacks
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# each net has a strap every 4.32 um so that the narrowest rows, about 5 um
# between the context macros, still meet both nets, since rows that meet one
# net only are left floating (PSM-0069)
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -spacing $::env(PDN_M9_SPACING) \
  -pitch $::env(PDN_PITCH) -offset $::env(PDN_M9_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}

# a stack as wide as the strap would close the M3 to M7 tracks under it, so
# each stack has two cuts, 0.114 um apart to keep the V6 and V8 cuts spaced as
# the deck wants
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -max_rows 1 -cut_pitch 0.114

# M8 spreads each net between the M9 straps, so that a strap with no bump of
# its own is fed through M8 rather than the M2 rails. Every M8 strap lies over
# a rail of its own net, since the M2 to M9 stacks of the other net pass
# through it. The straps are a grid of their own, because stacks within one
# grid stop at any strap of the other net in their way.
# The straps need no connection of their own to M9: every crossing of an M8
# strap with an M9 strap of its net already holds a stack of the core grid,
# whose M8 pad lies inside the strap. A via array of this grid at the same
# crossing put its V8 cuts 17 nm from the stack's (V8.S.1-2, 57 nm), so none
# is made over the rows (over the macros see below). The lowest VSS strap of each pitch starts one pitch up, since one
# on the core's lower edge is clipped and its cuts with it (V8.W.1).
define_pdn_grid -name spread -voltage_domains CORE
foreach {net offsets} [list VSS $::env(PDN_M8_VSS_OFFSETS) VDD $::env(PDN_M8_VDD_OFFSETS)] {
  foreach offset $offsets {
    add_pdn_stripe -grid spread -layer M8 -width $::env(PDN_M8_WIDTH) -pitch $::env(PDN_PITCH) -offset $offset -nets $net
  }
}

# macros: M5 straps across the M4 supply pins, stacked up to the M8 straps
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [[$inst getMaster] getName]
  }
}
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_cells] -halo $halo \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.4 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}

# the macro straps join the core's M8 straps, with two cuts a stack so that
# the M6 pads stay within the width rule
add_pdn_connect -grid macros -layers {M5 M8} -max_columns 2 -cut_pitch 0.114

# Over the macros there are no rows and so no core stacks: there the macro
# grid joins the M8 straps to the M9 straps. Without these arrays the macros'
# current ran along the 0.24 um M8 straps to the nearest row, and sign-off
# read 13.7% of drop on VDD and 41.2% on VSS (run route_grid2).
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114
