# Hold repair steps of the clock tree stage

# Give each scan data input that misses hold a buffer straight ahead of it, a round at a time, ahead
# of the repair. Repair does not delay a net whose driver also starts a path with little setup
# slack, as a scan hop's driver often does, and it then spent its buffers elsewhere for thousands
# of iterations (runs top-12 and top-17). The functional sessions leave setup at these inputs out,
# and the shift session gives it the 10 ns shift period. On a routed database the repair stage runs
# one round without estimating wires afterwards, so that the rest stay on their extracted values.
proc delay_scan_inputs {{margin 10} {rounds 10} {prefix scan_hold} {estimate 1}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set round 0} {$round < $rounds} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin lib_pin_name] eq "SI"} { lappend pins $pin }
    }
    if {![llength $pins]} break
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      insert_buffer -net [$pin net] -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name ${prefix}_$round -net_name ${prefix}_$round
    }
    if {$estimate} { estimate_parasitics -placement }
    puts "hold: round $round, [llength $pins] scan data inputs under $margin ps of hold given a buffer each"
  }
}

# Whether a cell lies wholly inside the core
proc cell_in_core {inst core} {
  set box [$inst getBBox]
  return [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
}

# Walk from a cell through its loads (forward) or its drivers (backward), past hardened blocks, to the
# first standard cell inside the core
proc core_neighbour {inst core direction} {
  set cell $inst
  for {set depth 0} {$depth < 20 && $cell ne "NULL"} {incr depth} {
    set pin NULL
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {$direction eq "forward" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { set pin $iterm }
    }
    if {$pin eq "NULL"} break
    set cells {}
    if {$direction eq "forward"} {
      foreach iterm [[$pin getNet] getITerms] { if {[$iterm isInputSignal]} { lappend cells [$iterm getInst] } }
    } elseif {[set driver [[$pin getNet] getFirstOutput]] ne "NULL"} {
      lappend cells [$driver getInst]
    }
    set cell NULL
    foreach other $cells {
      if {[[$other getMaster] isBlock]} continue
      if {[cell_in_core $other $core]} { return $other }
      set cell $other
    }
  }
  return NULL
}

# Move each cell that repair left outside the core beside the first cell that it feeds inside it.
# Repair puts the hold buffers of an input at its port, and the top's MAC ports stand on the north
# edge over the slices, where no row lies within the legaliser's reach (DPL-0036 in run top-12).
# A buffer whose loads are all hardened blocks goes beside the cell inside the core that drives it
# (a slice input fed from a north edge port, DPL-0036 in run top-26).
proc move_into_core {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [cell_in_core $inst $core]} continue
    set target [core_neighbour $inst $core forward]
    if {$target eq "NULL"} { set target [core_neighbour $inst $core backward] }
    if {$target eq "NULL"} continue
    $inst setLocation [[$target getBBox] xMin] [[$target getBBox] yMin]
    incr moved
  }
  puts "hold: $moved cells moved from outside the core beside the cells they feed"
}
