# Hold repair steps of the clock tree stage

# Give each scan data input that misses hold a buffer straight ahead of it, a round at a time, ahead
# of the repair. Repair does not delay a net whose driver also starts a path with little setup
# slack, as a scan hop's driver often does, and it then spent its buffers elsewhere for thousands
# of iterations (runs top-12 and top-17). The functional sessions leave setup at these inputs out,
# and the shift session gives it the 10 ns shift period.
proc delay_scan_inputs {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set round 0} {$round < 10} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 10] {
      set pin [get_property $path endpoint]
      if {[get_property $pin lib_pin_name] eq "SI"} { lappend pins $pin }
    }
    if {![llength $pins]} break
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      insert_buffer -net [$pin net] -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name scan_hold_$round -net_name scan_hold_$round
    }
    estimate_parasitics -placement
    puts "hold: round $round, [llength $pins] scan data inputs under 10 ps of hold given a buffer each"
  }
}

# Move each cell that repair left outside the core beside the first cell that it feeds inside it.
# Repair puts the hold buffers of an input at its port, and the top's MAC ports stand on the north
# edge over the slices, where no row lies within the legaliser's reach (DPL-0036 in run top-12).
proc move_into_core {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || ([$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]
        && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax])} continue
    set target NULL
    set next $inst
    for {set depth 0} {$depth < 20 && $target eq "NULL" && $next ne "NULL"} {incr depth} {
      set output NULL
      foreach iterm [$next getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm } }
      set next NULL
      if {$output eq "NULL"} break
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set load_box [$load getBBox]
        if {[$load_box yMin] >= [$core yMin] && [$load_box yMax] <= [$core yMax] && ![[$load getMaster] isBlock]} {
          set target $load
        } elseif {![[$load getMaster] isBlock]} {
          set next $load
        }
      }
    }
    # Fall back to the nearest cell inside the core that drives it, for a buffer whose loads are
    # all hardened blocks (a slice input fed from a north edge port, DPL-0036 in run top-26)
    set previous $inst
    for {set depth 0} {$depth < 20 && $target eq "NULL" && $previous ne "NULL"} {incr depth} {
      set input NULL
      foreach iterm [$previous getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm } }
      set previous NULL
      if {$input eq "NULL"} break
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      set source_box [$source getBBox]
      if {[[$source getMaster] isBlock]} break
      if {[$source_box yMin] >= [$core yMin] && [$source_box yMax] <= [$core yMax]
          && [$source_box xMin] >= [$core xMin] && [$source_box xMax] <= [$core xMax]} {
        set target $source
      } else {
        set previous $source
      }
    }
    if {$target eq "NULL"} continue
    $inst setLocation [[$target getBBox] xMin] [[$target getBBox] yMin]
    incr moved
  }
  puts "hold: $moved cells moved from outside the core beside the cells they feed"
}
