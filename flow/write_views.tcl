# Timing and abstract views of a hardened level

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables generate_abstract

# Load the stage with the views' own constraints
load_design $::env(VIEWS_SOURCE).odb views.sdc
set spef $::env(RESULTS_DIR)/$::env(VIEWS_SOURCE).spef
if {[file exists $spef]} {
  log_cmd read_spef $spef
} else {
  log_cmd estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write one Liberty a corner, then the abstract
file mkdir $::env(VIEWS_DIR)
foreach corner $::env(CORNERS) {
  log_cmd write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
}
log_cmd write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
