# Useful skew at clock gates on the extracted wires, for the repair stage's sizing session

# The tree builder clocks some gated branches well before the free registers that feed them: on the
# routed slice of eco-07 the gated picked registers of the register unit stood 83 ps before the
# address registers, and their setup missed by 8.2 ps at SS, with 43 ps of hold at their D pins,
# 303 ps of setup on the paths that they start, and the gate's own enable missing setup by 6.9 ps
# (signoff-12). Delay such a gate's clock input, a buffer at a time, while the worst setup at its
# registers' D pins or at its enable stays under the margin and every other slack that the delay
# takes from stays above its margin after one more step: hold at the D pins and at the enable, and
# setup on the paths that the registers start. Each step is measured, not estimated: the wires stay
# extracted, and the new buffer's net has none.
proc eco_skew_min {values} {
  set values [lsearch -all -inline -not -exact $values INF]
  if {![llength $values]} { return 1e9 }
  return [tcl::mathfunc::min {*}$values]
}

# Setup and hold slacks that a delay at a gate's clock input moves, in ps
proc eco_skew_slacks {gate} {
  set name [get_full_name $gate]
  set d_setup {}
  set d_hold {}
  set q_setup {}
  foreach pin [get_fanout -from [get_pins $name/GCLK] -endpoints_only -flat] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    foreach d [get_pins -quiet $inst/D] {
      lappend d_setup [get_property $d slack_max]
      lappend d_hold [get_property $d slack_min]
    }
    foreach q [get_pins -quiet [list $inst/Q $inst/QN]] { lappend q_setup [get_property $q slack_max] }
  }
  set ena [get_pins $name/ENA]
  return [dict create gain [eco_skew_min [concat $d_setup [get_property $ena slack_max]]] \
    hold [eco_skew_min [concat $d_hold [get_property $ena slack_min]]] launch [eco_skew_min $q_setup] \
    registers [llength $d_setup]]
}

proc eco_skew_gates {setup_margin hold_margin cell} {
  set changed 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    set slacks [eco_skew_slacks $gate]
    if {[dict get $slacks registers] == 0 || [dict get $slacks gain] >= $setup_margin} continue
    set before $slacks
    set step 0.0
    set added 0
    for {set round 0} {$round < 8} {incr round} {
      set gain [dict get $slacks gain]
      if {$gain >= $setup_margin} break
      # Stop where one more step would take hold or the registers' own paths under their margins
      if {$round > 0 && ([dict get $slacks hold] - $step < $hold_margin || [dict get $slacks launch] - $step < $setup_margin)} break
      if {$round == 0 && ([dict get $slacks hold] < $hold_margin + 10 || [dict get $slacks launch] < $setup_margin + 10)} break
      set clock_pin [get_pins $name/CLK]
      set box [[sta::sta_to_db_pin $clock_pin] getBBox]
      insert_buffer -load_pins [list $clock_pin] -buffer_cell $cell -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name eco_skew_delay -net_name eco_skew_delay
      incr added
      set slacks [eco_skew_slacks $gate]
      set step [expr {max($step, [dict get $slacks gain] - $gain)}]
    }
    if {!$added} {
      puts [format "eco skew: %s left, setup %.1f ps, hold %.1f ps, launch %.1f ps" $name \
        [dict get $before gain] [dict get $before hold] [dict get $before launch]]
      continue
    }
    incr changed
    puts [format "eco skew: %s clock delayed by %d buffers: setup %.1f to %.1f ps, hold %.1f to %.1f ps, launch %.1f to %.1f ps" \
      $name $added [dict get $before gain] [dict get $slacks gain] [dict get $before hold] [dict get $slacks hold] \
      [dict get $before launch] [dict get $slacks launch]]
  }
  puts "eco skew: $changed clock gates delayed"
}
