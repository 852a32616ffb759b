# Routed database under one mode's constraints

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$eco_db

# Give repair the layers' RC for the nets that it adds, as the flow's stages have it
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Time the mode against the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Keep the scan inputs out of setup repair, as after the clock tree. At the top this includes the
# slices' scan inputs, which their views time against the core clock.
if {$::env(ECO_SETUP)} {
  set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SI || lib_pin_name == SE"]
  lappend scan_inputs {*}[get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  lappend scan_inputs {*}[get_pins -quiet {u_slice*/scan_en u_slice*/scan_in*}]
  if {[llength $scan_inputs] == 0} { error "eco: no scan flop input found" }
  set_false_path -setup -to $scan_inputs
  # Leave out test_mode too. Every sign-off mode holds it by case analysis, and in eco-10 its paths
  # into the ring node's response registers (-29.1 ps) took the sizing session's effort from the
  # one functional miss.
  set_false_path -setup -from [get_ports test_mode]
}
