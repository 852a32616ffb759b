# Extracted timing of a routed database

set name $::env(ECO_NAME)
set eco_db $::env(ECO_DB)
source [file join [file dirname [info script]] eco_load.tcl]

# Extract in a session without routing. The router, run after extraction in the same session,
# reported pins of untouched nets as not visited (DRT-0206) or crashed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_eco_$name.spef
write_spef $spef

# Read the wires into each corner on its own, since one read leaves the fast corner's hold a few
# ps off
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "eco $name: $::env(ECO_LABEL)"
report_worst_slack -max
report_worst_slack -min
report_tns
