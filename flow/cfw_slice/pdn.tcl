# cfw_slice power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5, which the top joins as the slice's supply pins
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# SRAM supply pins on M4, joined by the straps above them
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [[$inst getMaster] getName] }
}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [lsort -unique $srams] \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid srams -layers {M4 M5}
