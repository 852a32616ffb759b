# Parasitics of a final database by corner

read_db $::env(SPEF_ODB)

# Extract with the platform's rules. ASAP7's rules hold a single corner, which sign-off uses at SS,
# TT and FF alike, so one extraction is written under each corner's name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SPEF_RULES)

foreach corner $::env(SPEF_CORNERS) {
  set spef $::env(SPEF_PREFIX)_$corner.spef
  write_spef $spef
  puts "spef: wrote $spef"
}
