# cfw_top clock branches and tree balance

source $::env(FLOW_DIR)/cfw_top/cts_report.tcl
source $::env(FLOW_DIR)/cfw_top/clock_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer $::env(CTS_TAP_BUFFER)

# Join the slices' clock pins to their port nets again
dict for {pin net} $::slice_clock_pins {
  [$block findITerm $pin] connect [$block findNet $net]
}
estimate_parasitics -placement

# Build each slice branch: a root at the middle of the six pins, a buffer for each half fed from the
# root through repeaters, and a leaf under each pin, 4 um below the slices' edge, fed from its half's
# buffer through repeaters of its own. With one net from each half's buffer to its three leaves and
# one repeater halfway to the root, the routed branch net to u_slice3 ran 309 um (5.0 kohm, 48 fF)
# and the slices' pins came 37 to 128 ps later than estimated (top-31). The six leaves are then
# delayed to the latest over both corners, since their feeds differ in length.
set ::slice_roots {}
foreach clock {core_clk ring_clk} {
  set pins [lsort -dictionary [lmap pin [get_pins u_slice*/$clock] { get_full_name $pin }]]
  lassign [pin_centre [get_pins $pins]] x y
  set y [expr {$y - 4.0}]
  set root [insert_buffer -net $clock -load_pins [get_pins $pins] -buffer_cell $buffer -location [list $x $y] \
    -buffer_name ${clock}_slices_root -net_name ${clock}_slices]
  dict set ::slice_roots $clock $root
  set leaves {}
  foreach half {west east} group [list [lrange $pins 0 2] [lrange $pins 3 5]] {
    lassign [pin_centre [get_pins $group]] x_half
    set middle [insert_buffer -net [[buffer_net $root] getName] -load_pins [get_pins $group] -buffer_cell $buffer \
      -location [list $x_half $y] -buffer_name ${clock}_slices_$half -net_name ${clock}_slices_$half]
    foreach pin $group {
      lassign [pin_centre [get_pins $pin]] x_leaf
      set slice [lindex [split $pin /] 0]
      set leaf [insert_buffer -net [[buffer_net $middle] getName] -load_pins [get_pins $pin] -buffer_cell $buffer \
        -location [list $x_leaf $y] -buffer_name ${clock}_${slice}_leaf -net_name ${clock}_${slice}]
      dict set leaves $pin $leaf
      repeat_to [buffer_input $leaf] [list $x_half $y] $::env(CTS_REPEATER_BUFFER) ${clock}_${slice}_feed
    }
    repeat_to [buffer_input $middle] [list $x $y] $::env(CTS_REPEATER_BUFFER) ${clock}_slices_${half}_feed
  }
  estimate_parasitics -placement
  set means [dict create]
  foreach pin $pins { dict set means $pin [mean_both [get_pins $pin] $clock] }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  foreach pin $pins {
    set leaf [dict get $leaves $pin]
    lassign [pin_centre [list [buffer_input $leaf]]] x_leaf y_leaf
    lassign [delay_to [list [buffer_input $leaf]] [list $x_leaf [expr {$y_leaf - 1.0}]] ${clock}_[lindex [split $pin /] 0]_delay \
      [get_pins $pin] $latest $clock] count gap
    incr added $count
  }
  puts [format "cts: %s reaches the six slices through a root, two halves and six leaves, each fed through repeaters; %d delay buffers bring the leaves within %.1f ps of the latest" \
    $clock $added [expr {$::env(CTS_BALANCE_PS) / 2.0}]]
}

# Read the slices' own latency from their views: the shortest clock tree path of the rising edge.
# The slices' port registers stand at the short end of their trees, 40 to 50 ps after it, where
# the middle of the views' range lay 110 ps later still (run top-08).
proc view_latency {views clock corner} {
  set file [open $views/cfw_slice_$corner.lib]
  set text [read $file]
  close $file
  set pin [string first "pin(\"$clock\")" $text]
  if {$pin < 0} { error "cts: no pin $clock in the slice's $corner view" }
  set pattern {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
  if {![regexp -start $pin $pattern $text -> value]} {
    error "cts: no min_clock_tree_path of $clock in the slice's $corner view"
  }
  return $value
}

# Time the trees with the stage's own constraints, and read the flow's constraints only once, in
# the repair. Read here as well, the second reading took over 20 minutes, since OpenSTA writes out
# the pins of every exception that a path carries in each path tag that the arrival helper reads.
set_wire_rc -clock -layer M5
set views $::env(CTS_SLICE_VIEWS)

# Mean latency of the slice pins and of the top's flops of a clock, in ps, at a corner
proc mean_latency {pins clock corner} {
  set values [dict values [dict get [clock_latency_at $pins] $clock $corner]]
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  return [expr {$total / [llength $values]}]
}

# Balance each clock over both corners: the slices' port registers, at their pins' arrival plus the
# views' latency, against the mean of the top's flops. Delay whichever side is early by one buffer
# at a time at its root. Balanced at the fast corner alone, the top's delay buffers slowed more at
# SS than the slices' trees, which left the slices' port registers 95 ps early there and missed
# setup at mac_tx_tready by 128 ps (run top-25).
foreach clock {core_clk ring_clk} {
  set slice_pins [get_pins u_slice*/$clock]
  set flops [lmap pin [flop_clock_pins *] {
    expr {$clock in [lmap item [get_property $pin clocks] { get_full_name $item }] ? $pin : [continue]}
  }]
  set inside_fast [view_latency $views $clock fast]
  set inside_slow [view_latency $views $clock slow]
  set added 0
  set previous 0
  for {set step 0} {$step < 40} {incr step} {
    estimate_parasitics -placement
    set slices [expr {[mean_latency $slice_pins $clock fast] + $inside_fast}]
    set top [mean_latency $flops $clock fast]
    set slices_slow [expr {[mean_latency $slice_pins $clock slow] + $inside_slow}]
    set top_slow [mean_latency $flops $clock slow]
    set gap [expr {($top - $slices + $top_slow - $slices_slow) / 2.0}]
    if {$step == 0} {
      puts [format "cts: %s at fast: slices' port registers %.1f ps (pins and %.1f in the view), top's flops %.1f ps" $clock $slices $inside_fast $top]
      puts [format "cts: %s at slow: slices' port registers %.1f ps (pins and %.1f in the view), top's flops %.1f ps" $clock $slices_slow $inside_slow $top_slow]
    }
    if {abs($gap) <= $::env(CTS_BALANCE_PS) || $gap * $previous < 0} break
    set previous $gap

    # Add a delay buffer ahead of the late side's root
    set root [sta::sta_to_db_inst [dict get $::slice_roots $clock]]
    set port_net [[$root findITerm A] getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {([$iterm getInst] eq $root) == ($gap > 0)} { lappend loads [sta::find_pin [$iterm getName]] }
    }
    set side [expr {$gap > 0 ? "slices" : "top"}]
    lassign [pin_centre $loads] x y
    insert_buffer -net [$port_net getName] -load_pins $loads -buffer_cell $::env(CTS_DELAY_BUFFER) \
      -location [list $x [expr {$y + 1.0}]] -buffer_name ${clock}_${side}_delay_$step -net_name ${clock}_${side}_delay_$step
    incr added
  }
  puts [format "cts: %s balanced with %d delay buffers: slices' port registers %.1f and %.1f ps, top's flops %.1f and %.1f ps at fast and slow" $clock $added $slices $slices_slow $top $top_slow]
}

# Halve a column's registers by height until each part holds at most CTS_SAMPLE_LEAF, each half on
# a buffer at its middle. The halves match in count and length, so every register of the column
# stands as many buffers and as much wire from the tap.
proc split_column {net pins x name} {
  if {[llength $pins] <= $::env(CTS_SAMPLE_LEAF)} return
  set middle [expr {[llength $pins] / 2}]
  foreach half [list [lrange $pins 0 [expr {$middle - 1}]] [lrange $pins $middle end]] side {south north} {
    set y [expr {([lindex $half 0 1] + [lindex $half end 1]) / 2.0}]
    set branch [insert_buffer -net [$net getName] -load_pins [lmap item $half { lindex $item 0 }] \
      -buffer_cell $::env(CTS_REPEATER_BUFFER) -location [list $x $y] -buffer_name ${name}_$side -net_name ${name}_$side]
    split_column [buffer_net $branch] $half $x ${name}_$side
  }
}

# Clock each sample stage column from a tap at its middle, fed from the port through repeaters along
# the south strip and up the column, with a balanced tree of buffers below it. Build it from the tree
# builder's own LVT buffer, whose delay follows the corners as the rest of the tree does.
set core [$block getCoreArea]
set port_box [[$block findBTerm core_clk] getBBox]
set port [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] [expr {[$core yMin] / double($dbu) + 1.0}]]
set ::sample_taps {}
set port_net [[$block findBTerm core_clk] getNet]
estimate_parasitics -placement
dict for {stage names} $::sample_columns {
  foreach name $names { [$block findITerm $name] connect $port_net }
}
estimate_parasitics -placement
dict for {stage names} $::sample_columns {
  set pins [lsort -real -index 1 [lmap name $names {
    list [sta::find_pin $name] [expr {[[[$block findITerm $name] getBBox] yMin] / double($dbu)}]
  }]]
  lassign [pin_centre [lmap item $pins { lindex $item 0 }]] x
  set y [expr {([lindex $pins 0 1] + [lindex $pins end 1]) / 2.0}]

  # Put the tap at the column's middle and the tree below it
  set tap [insert_buffer -net [$port_net getName] -load_pins [lmap item $pins { lindex $item 0 }] \
    -buffer_cell $::env(CTS_REPEATER_BUFFER) -location [list $x $y] -buffer_name ${stage}_clock_tap_ -net_name ${stage}_clock_]
  dict set ::sample_taps $stage $tap
  split_column [buffer_net $tap] $pins $x ${stage}_clock

  # Feed the tap from the port
  set feed [repeat_to [buffer_input $tap] $port $::env(CTS_REPEATER_BUFFER) ${stage}_clock_feed]
  puts [format "cts: %s on a tap at %.1f %.1f um, %d repeaters from the port" $stage $x $y $feed]
}

# Delay the builder's tree and the slices' branches at the port until the top's other core clock
# flops meet the latest column, whose feed crosses half the die
set others [lmap pin [flop_clock_pins *] {
  expr {"core_clk" in [lmap item [get_property $pin clocks] { get_full_name $item }] && ![string match u_sample_* [get_full_name $pin]] ? $pin : [continue]}
}]
estimate_parasitics -placement
set columns {}
dict for {stage names} $::sample_columns {
  dict set columns $stage [mean_both [lmap name $names { sta::find_pin $name }]]
}
set latest [tcl::mathfunc::max {*}[dict values $columns]]
set rest {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && ![string match *_clock_feed_0* [[$iterm getInst] getName]]} { lappend rest [sta::find_pin [$iterm getName]] }
}
lassign [delay_to $rest $port core_clk_rest_delay $others $latest] added gap
puts [format "cts: the rest of core_clk delayed by %d buffers to %.1f ps of the latest column" $added $gap]

# Delay each column ahead of its tap until it meets the other flops
set target [mean_both $others]
dict for {stage tap} $::sample_taps {
  set pins [lmap name [dict get $::sample_columns $stage] { sta::find_pin $name }]
  lassign [pin_centre [list [buffer_input $tap]]] x y
  lassign [delay_to [list [buffer_input $tap]] [list $x [expr {$y - 1.0}]] ${stage}_clock_delay $pins $target] added gap
  puts [format "cts: %s balanced with %d delay buffers, %.1f ps from the other flops' mean" $stage $added $gap]
}

# Report each sample stage tap's registers against the mean of the top's core clock flops at both
# corners
set core_flops [lmap pin [flop_clock_pins *] {
  expr {"core_clk" in [lmap item [get_property $pin clocks] { get_full_name $item }] ? $pin : [continue]}
}]
estimate_parasitics -placement
set latency [dict get [clock_latency_at $core_flops] core_clk]
foreach tap [lsort [lmap inst [get_cells *_clock_tap_*] { get_full_name $inst }]] {
  set pins [flops_below [sta::sta_to_db_inst [get_cells $tap]]]
  set offsets {}
  foreach corner {slow fast} {
    set mean [expr {[tcl::mathop::+ {*}[dict values [dict get $latency $corner]]] / [dict size [dict get $latency $corner]]}]
    set total 0.0
    foreach pin $pins { set total [expr {$total + [dict get $latency $corner $pin]}] }
    lappend offsets [format %.1f [expr {$total / [llength $pins] - $mean}]]
  }
  puts "cts: [llength $pins] registers of $tap at [join $offsets { and }] ps from the core clock flops' mean (slow and fast)"
}

# Move port flops far from their clock's mean to leaves nearer it
rehome_port_flops $::env(CTS_PORT_FLOP_LIMIT) $::env(CTS_PORT_FLOP_RADIUS)
estimate_parasitics -placement

report_clock_groups

# Repair as on the slice
source $::env(FLOW_DIR)/cts_repair.tcl
report_clock_groups
