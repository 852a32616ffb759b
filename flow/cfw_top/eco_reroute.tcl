# Route the top again after its repair sessions

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Check that every signal net has guides
set without_guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} { incr without_guides }
}
if {$without_guides > 0} { error "eco reroute: $without_guides signal nets without guides" }

# Take the wires off every signal net, keeping the guides. On top-32, 2,242 repaired nets routed
# around the old wires held at 6,182 violations for 62 iterations, while the full route of the
# same top had reached none by its iteration 7.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco reroute: wires taken off $cleared signal nets"

# Route with the flow's settings and an iteration bound
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_reroute_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
utl::teeStringBegin
detailed_route {*}$route_args
set output [utl::teeStringEnd]
if {![design_is_routed]} { error "eco reroute: nets left unrouted" }

# Stop on violations left at the bound
set counts [regexp -all -inline {Number of violations = (\d+)} $output]
if {![llength $counts]} { error "eco reroute: no violation count in the router's output" }
set left [lindex $counts end]
puts "eco reroute: $left routing violations left"
if {$left > 0} { error "eco reroute: the route ended with $left violations" }

global_connect
write_db $::env(RESULTS_DIR)/5_2_route.odb
