# cfw_top clock helpers of the tree stage and of the repair stage

# Whether to estimate wires before each measure: the tree stage does, the repair stage keeps the
# wires extracted from the routed database
if {![info exists ::clock_estimate]} { set ::clock_estimate 1 }
source $::env(FLOW_DIR)/clock_sinks.tcl

# Centre of a set of pins and their lowest edge, in um
proc pin_centre {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [$box yMin]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 / $dbu}] \
    [expr {[tcl::mathfunc::min {*}$ys] / $dbu}]]
}

# Output net and input pin of an inserted buffer; insert_buffer adds a number to the names given
proc buffer_net {inst} {
  return [[[sta::sta_to_db_inst $inst] findITerm Y] getNet]
}
proc buffer_input {inst} {
  return [sta::find_pin [[[sta::sta_to_db_inst $inst] findITerm A] getName]]
}

# Put repeaters every CTS_REPEATER_STEP um ahead of a pin, along the strip first and then up, from
# a point in um
proc repeat_to {pin from cell name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  lassign $from x0 y0
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set count 0
  for {set distance 0.0} {$distance < $length - $::env(CTS_REPEATER_STEP) / 2.0} {set distance [expr {$distance + $::env(CTS_REPEATER_STEP)}]} {
    if {$distance <= $across} {
      set location [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $y0]
    } else {
      set location [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $across)}]]
    }
    insert_buffer -load_pins [list $pin] -buffer_cell $cell -location $location -buffer_name ${name}_$count \
      -net_name ${name}_$count
    incr count
  }
  return $count
}

# Mean latency of a set of pins of a clock over both corners, in ps
proc mean_both {pins {clock core_clk}} {
  set latency [dict get [clock_latency_at $pins] $clock]
  set total 0.0
  foreach corner {slow fast} {
    foreach value [dict values [dict get $latency $corner]] { set total [expr {$total + $value}] }
  }
  return [expr {$total / (2 * [llength $pins])}]
}

# Delay a set of loads through buffers in series at a location, until the mean latency of some pins
# over both corners comes within half the balance of a target. The first buffer sets the step for
# the rest.
proc delay_to {loads location name pins target {clock core_clk}} {
  set added 0
  set unit 0.0
  set previous 0.0
  for {set step 0} {$step < 10 && $added < 60} {incr step} {
    if {$::clock_estimate} { estimate_parasitics -placement }
    set gap [expr {$target - [mean_both $pins $clock]}]
    if {$step == 1} { set unit [expr {$previous - $gap}] }
    if {$gap <= $::env(CTS_BALANCE_PS) / 2.0 || ($step > 1 && $unit <= 0)} break
    set previous $gap
    set count [expr {$step == 0 || $unit <= 0 ? 1 : max(1, int($gap / $unit))}]
    for {set index 0} {$index < $count} {incr index} {
      set net_option [expr {[llength $loads] > 1 ? [list -net [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getName]] : {}}]
      set delay [insert_buffer {*}$net_option -load_pins $loads -buffer_cell $::env(CTS_DELAY_BUFFER) -location $location \
        -buffer_name ${name}_$added -net_name ${name}_$added]
      set loads [list [buffer_input $delay]]
      incr added
    }
  }
  return [list $added $gap]
}

# Clock pins of the flops below a buffer, through the buffers under it
proc flops_below {inst} {
  set found {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isSequential]} {
        lappend found [get_full_name [sta::find_pin [$iterm getName]]]
      } elseif {[set output [$load findITerm Y]] ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

# Move each port flop that stands more than a limit from the mean of its clock's flops, at either
# corner, to a leaf of the same root within a radius whose registers stand nearest that mean. In
# top-30 the tree left the input stage's out_valid and in_ready of u_ul_bus 48.6 ps after the core
# clock flops' mean at SS, on a leaf whose other registers sat 23 ps earlier, against the
# specification's 42.7 ps for port registers.
proc rehome_port_flops {limit radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops [flop_clock_pins *]
  set latency [clock_latency_at $flops]
  set objects {}
  foreach pin $flops { dict set objects [get_full_name $pin] $pin }
  # Each leaf's clock, root and mean latency at each corner, from the registers that it drives
  set leaves {}
  dict for {clock corners} $latency {
    dict for {pin value} [dict get $corners slow] {
      set iterm [[sta::sta_to_db_inst [get_cells -of_objects [dict get $objects $pin]]] findITerm CLK]
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![clock_is_buffer [$driver getInst]]} continue
      set key [$net getName]
      if {![dict exists $leaves $key]} {
        dict set leaves $key [dict create net $net clock $clock root [lindex [clock_root $net] 0] \
          center [clock_center [$driver getInst]] slow {} fast {}]
      }
      dict set leaves $key slow [concat [dict get $leaves $key slow] $value]
      dict set leaves $key fast [concat [dict get $leaves $key fast] [dict get $corners fast $pin]]
    }
  }
  set means {}
  dict for {clock corners} $latency {
    foreach corner {slow fast} {
      set values [dict values [dict get $corners $corner]]
      dict set means $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  proc leaf_offset {leaf means} {
    set worst 0.0
    foreach corner {slow fast} {
      set values [dict get $leaf $corner]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set worst [expr {max($worst, abs($mean - [dict get $means [dict get $leaf clock] $corner]))}]
    }
    return $worst
  }
  set moved 0
  set left 0
  foreach pin [port_clock_pins ports] {
    set name [get_full_name $pin]
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    if {![dict exists $latency $clock slow $name]} continue
    set offset 0.0
    foreach corner {slow fast} {
      set offset [expr {max($offset, abs([dict get $latency $clock $corner $name] - [dict get $means $clock $corner]))}]
    }
    if {$offset <= $limit} continue
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
    set net [$iterm getNet]
    set root [lindex [clock_root $net] 0]
    lassign [clock_center [$iterm getInst]] x y
    set best NULL
    set best_offset $offset
    dict for {key leaf} $leaves {
      if {[dict get $leaf root] ne $root || [dict get $leaf net] eq $net} continue
      lassign [dict get $leaf center] leaf_x leaf_y
      if {(abs($x - $leaf_x) + abs($y - $leaf_y)) / $dbu > $radius} continue
      set leaf_offset [leaf_offset $leaf $means]
      if {$leaf_offset < $best_offset} {
        set best $key
        set best_offset $leaf_offset
      }
    }
    if {$best eq "NULL"} {
      puts [format "cts: port flop %s stays, %.1f ps from its clock's mean, no leaf nearer the mean within %.0f um" $name $offset $radius]
      incr left
      continue
    }
    $iterm disconnect
    $iterm connect [dict get $leaves $best net]
    puts [format "cts: port flop %s moved from %s (%.1f ps from the mean) to %s (its registers at most %.1f ps)" $name [$net getName] $offset $best $best_offset]
    incr moved
  }
  puts "cts: $moved port flops moved nearer their clock's mean, $left left"
}
