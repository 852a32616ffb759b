# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
set name $::env(ECO_NAME)

# Time one mode against the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Keep the scan inputs out of setup repair, as after the clock tree. At the top this includes the
# slices' scan inputs, which their views time against the core clock.
if {$::env(ECO_SETUP)} {
  set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SI || lib_pin_name == SE"]
  lappend scan_inputs {*}[get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  lappend scan_inputs {*}[get_pins -quiet {u_slice*/scan_en u_slice*/scan_in*}]
  if {[llength $scan_inputs] == 0} { error "eco $name: no scan flop input found" }
  set_false_path -setup -to $scan_inputs
}

# Extract the routed wires into each corner on its own, since one read leaves the fast corner's
# hold a few ps off
define_process_corner -ext_model_index 0 X
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
eco_extract
puts "eco $name: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Note every net's pins and every cell's place and master, to find what repair touches
set block [ord::get_db_block]
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set net_pins [$net getName] [eco_net_pins $net]
}
set cell_state [dict create]
foreach inst [$block getInsts] {
  dict set cell_state [$inst getName] [eco_cell_state $inst]
}

# Repair setup at SS within a bound on passes, since at global route repair swung on the same
# paths without converging, then hold at FF within a cap, and legalise
global_route -start_incremental
if {$::env(ECO_SETUP)} {
  repair_timing_helper -setup -max_passes 300
}
# Reaching the cap stops hold repair with an error, and the misses left go on to sign-off.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -verbose} message]} {
  puts "eco $name: hold repair stopped: $message"
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed, moved or were resized
set touched [dict create]
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[dict exists $cell_state $inst_name] && [dict get $cell_state $inst_name] eq [eco_cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set net_name [$net getName]
  if {![dict exists $net_pins $net_name] || [dict get $net_pins $net_name] ne [eco_net_pins $net]} {
    dict set touched $net_name $net
  }
}
set destroyed 0
dict for {net_name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco $name: [dict size $touched] nets touched, wires taken off $destroyed"
global_route -end_incremental

# Route the touched nets again, then repair antennas on them
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_${name}_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[dict size $touched] > 0} {
  detailed_route {*}$route_args
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_${name}_antennas.log
if {![design_is_routed]} { error "eco $name: nets left unrouted" }

eco_extract
puts "eco $name: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
write_db $::env(RESULTS_DIR)/5_2_route.odb
