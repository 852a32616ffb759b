# cfw_top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps in the top's own rows, an M8 and M9 mesh under the bumps, whose M9 straps are the supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width $::env(MESH_WIDTH) -spacing $::env(MESH_WIDTH) -pitch $::env(MESH_PITCH) \
  -offset [expr {$::env(MESH_PITCH) / 2}]
add_pdn_stripe -grid top -layer M9 -width $::env(MESH_WIDTH) -spacing $::env(MESH_WIDTH) -pitch $::env(MESH_PITCH) \
  -offset [expr {$::env(MESH_PITCH) / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Space the cuts above M5 apart: pdngen's default arrays break the V6 to V8 spacing rules. Keep the
# stacks from M5 to M8 to 7 rows: a full array's M6 pad runs the whole 1.6 um of the M8 strap and
# cuts 25 of the south strip's M6 tracks at every strap there.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Via stacks from the mesh to each slice's M5 straps, its supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells cfw_slice \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.114 0.114}
