# global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails reach the TopMetal1 straps through via stacks. The band gets no
# Metal5 straps, because they would run along the rails and take the slices'
# tracks without carrying rail current.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 pairs (12 um wide) at about 75 um, the first and last in the middle
# of the margins beside the west and east macros. With a pair left over a
# macro's edge there, pdngen added stubs.
set margin $::env(MACRO_CHANNEL)
set core_width [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dx]]
set pairs [expr {int(($core_width - $margin) / 75.0) + 1}]
set strap_pitch [expr {round(($core_width - $margin) / ($pairs - 1) * 100) / 100.0}]
set strap_offset [expr {$margin / 2.0 - 6.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch $strap_pitch -offset $strap_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# sram grid
# The srams' supply pins run north-south on Metal4 (VDD! only near the pin
# edge). Metal5 straps at a 30 um pitch cross them over every macro, in both
# orientations, and meet the TopMetal1 straps.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_cells [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_cells] -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 9.0 -spacing 13.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
