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
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 1.36 -pitch 4.32 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}

# a stack as wide as the strap would close the M3 to M7 tracks under it, so
# each stack has two cuts, 0.114 um apart to keep the V6 and V8 cuts spaced as
# the deck wants
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -max_rows 1 -cut_pitch 0.114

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

# M8 runs along the rails, where its straps would cut off the other net's
# stacks, so it joins the macro straps to M9 over the macros only
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_connect -grid macros -layers {M5 M8} -max_columns 2 -cut_pitch 0.114
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114
