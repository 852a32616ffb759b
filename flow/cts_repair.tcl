# Timing repair after the clock tree

source $::env(FLOW_DIR)/hold_steps.tcl

# Read the constraints again against the built tree, so that port budgets count from the mean
# clock arrival at the registers
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Time the scan data and enable inputs of flops and clock gates in shift mode only: at the core
# period their setup would only cost buffers, since each chain hop is a whole 10 ns shift cycle and
# scan_en is held in capture. Hold on them stays.
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SI || lib_pin_name == SE"]
lappend scan_inputs {*}[get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
# At the top, the slices' scan inputs too, which their views time against the core clock
lappend scan_inputs {*}[get_pins -quiet {u_slice*/scan_en u_slice*/scan_in*}]
if {[llength $scan_inputs] == 0} { error "no scan flop input found" }
set_false_path -setup -to $scan_inputs
puts "cts: [llength $scan_inputs] scan inputs left out of setup repair"
set_wire_rc -clock -layer M5

# Move the tree's outlying sinks to nearer leaves of the same depth
if {[env_var_equals CLOCK_SINK_REHOME 1]} {
  source $::env(FLOW_DIR)/clock_sinks.tcl
  rehome_clock_sinks 30 40
}
estimate_parasitics -placement

# Clear the tree builder's wide-spacing rule below the clock gates. It gives every gated tree's
# root nets double spacing, and those roots stack up where the gated registers' boxes share a
# centre: 297 of the 690 router markers left at the transit FIFO in run drt-05 were on such nets.
# The rule stays on the trees from the clock ports.
proc clear_gated_rules {net} {
  set count 0
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr count [clear_gated_rules [$output getNet]]
      }
    }
  }
  return $count
}
set gates 0
set cleared 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { incr cleared [clear_gated_rules $gated] }
}
puts "cts: spacing rule cleared on $cleared nets below $gates clock gates"
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Delay the ring clock at its port until its registers' mean arrival meets the core clock's. In
# shift the tester drives both clocks in phase, and a ring tree shorter than the core's tree fails
# hold on every crossing between them (-245 ps before the shift-mode repair in run cts-04).
proc mean_arrivals {} {
  set sums {core_clk 0.0 ring_clk 0.0}
  set counts {core_clk 0 ring_clk 0}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "-inf" || $arrival eq "inf"} continue
    set name [get_full_name $pin]
    set inst [sta::sta_to_db_inst [get_cells [string range $name 0 [expr {[string last / $name] - 1}]]]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set port ""
    for {set depth 0} {$net ne "NULL" && $port eq "" && $depth < 100} {incr depth} {
      foreach bterm [$net getBTerms] { set port [$bterm getName] }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $port ne ""} break
      set net NULL
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set net [$iterm getNet] }
      }
    }
    if {![dict exists $sums $port]} continue
    dict set sums $port [expr {[dict get $sums $port] + $arrival}]
    dict incr counts $port
  }
  dict for {clock count} $counts {
    if {$count == 0} { error "cts: no register found on $clock" }
  }
  return [list [expr {[dict get $sums core_clk] / [dict get $counts core_clk]}] \
    [expr {[dict get $sums ring_clk] / [dict get $counts ring_clk]}]]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ring_port [$block findBTerm ring_clk]
if {[env_var_equals RING_CLOCK_BALANCE 1]} {
  if {$ring_port eq "NULL"} { error "cts: no ring_clk port" }
  set box [$ring_port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]
  lassign [mean_arrivals] core ring
  puts [format "cts: mean register arrival core_clk %.1f ps, ring_clk %.1f ps" $core $ring]
  for {set count 0} {$ring < $core - 10.0 && $count < 40} {incr count} {
    insert_buffer -net [[$ring_port getNet] getName] -buffer_cell BUFx4f_ASAP7_75t_L -location [list $x $y] \
      -buffer_name ring_clk_delay_$count
    estimate_parasitics -placement
    lassign [mean_arrivals] core ring
  }
  puts [format "cts: %d delay buffers at ring_clk, mean arrival core_clk %.1f ps, ring_clk %.1f ps" $count $core $ring]
}

# Repair slew, load and fanout against the built tree first: the flow skips the repair at global
# route, so without this the nets buffered in placement and moved by the tree reached sign-off
# unrepaired (302 slew misses at SS in signoff-05, worst 0.533 ns against 0.32 ns). Then repair
# setup at SS, then hold at FF, and legalise.
repair_design_helper
repair_timing_helper -setup
report_worst_slack -max
report_tns
delay_scan_inputs

# Repair hold to 10 ps, which covers the 4 to 6 ps by which flat timing reads a block's hold worse
# than the block alone. At the flow's default of 20 ps, 14,313 endpoints were below the margin
# against 2,360 at 10 ps, and repair filled its cap (run cts-05). Cap the buffers at 10% of the
# instances; reaching the cap stops repair with an error, and the misses left go on to the shift
# session and the repair on the routed database.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -verbose} message]} {
  puts "cts: hold repair stopped: $message"
}
move_into_core

# Keep the repaired database when legalisation fails, so that the cells it could not place can be
# found
if {[catch {detailed_placement} message]} {
  write_db $::env(RESULTS_DIR)/4_1_unplaced.odb
  error "cts: legalisation after repair failed, database in 4_1_unplaced.odb: $message"
}
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns
