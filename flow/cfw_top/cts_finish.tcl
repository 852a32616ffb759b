# cfw_top slice clock branches and tree balance

source $::env(FLOW_DIR)/cfw_top/cts_report.tcl
set block [ord::get_db_block]
set buffer $::env(CTS_TAP_BUFFER)

# Join the slices' clock pins to their port nets again
dict for {pin net} $::slice_clock_pins {
  [$block findITerm $pin] connect [$block findNet $net]
}
estimate_parasitics -placement

# Centre of a set of pins and their lowest edge, in um
proc pin_centre {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[[ord::get_db_block] findITerm [get_full_name $pin]] getBBox]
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

# Build each slice branch: a root at the middle of the six pins, a buffer for each half with a
# repeater halfway to it, and a leaf under each pin, 4 um below the slices' edge
set ::slice_roots {}
foreach clock {core_clk ring_clk} {
  set pins [lsort -dictionary [lmap pin [get_pins u_slice*/$clock] { get_full_name $pin }]]
  lassign [pin_centre [get_pins $pins]] x y
  set y [expr {$y - 4.0}]
  set root [insert_buffer -net $clock -load_pins [get_pins $pins] -buffer_cell $buffer -location [list $x $y] \
    -buffer_name ${clock}_slices_root -net_name ${clock}_slices]
  dict set ::slice_roots $clock $root
  foreach half {west east} group [list [lrange $pins 0 2] [lrange $pins 3 5]] {
    lassign [pin_centre [get_pins $group]] x_half
    set middle [insert_buffer -net [[buffer_net $root] getName] -load_pins [get_pins $group] -buffer_cell $buffer \
      -location [list $x_half $y] -buffer_name ${clock}_slices_$half -net_name ${clock}_slices_$half]
    foreach pin $group {
      lassign [pin_centre [get_pins $pin]] x_leaf
      set slice [lindex [split $pin /] 0]
      insert_buffer -net [[buffer_net $middle] getName] -load_pins [get_pins $pin] -buffer_cell $buffer \
        -location [list $x_leaf $y] -buffer_name ${clock}_${slice}_leaf -net_name ${clock}_${slice}
    }
    insert_buffer -net [[buffer_net $root] getName] -load_pins [buffer_input $middle] -buffer_cell $buffer \
      -location [list [expr {($x + $x_half) / 2}] $y] -buffer_name ${clock}_slices_${half}_repeater \
      -net_name ${clock}_slices_${half}_trunk
  }
  puts "cts: $clock reaches the six slices through a root, two repeated halves and six leaves"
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

# Report each sample stage tap's registers against the mean of the top's core clock flops at both
# corners. The taps reach their columns over long wires, whose delay does not shrink at FF, while
# the tree builder balances the rest of the tree with chains of buffers, which do (run top-12).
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

# Mean latency of the slice pins and of the top's flops of a clock, in ps, at a corner
proc mean_latency {pins clock corner} {
  set values [dict values [dict get [clock_latency_at $pins] $clock $corner]]
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  return [expr {$total / [llength $values]}]
}

# Balance each clock at the fast corner, where hold is decided: the slices' port registers, at
# their pins' arrival plus the views' latency, against the mean of the top's flops. Delay whichever
# side is early by one buffer at a time at its root.
foreach clock {core_clk ring_clk} {
  set slice_pins [get_pins u_slice*/$clock]
  set flops [lmap pin [flop_clock_pins *] {
    expr {$clock in [lmap item [get_property $pin clocks] { get_full_name $item }] ? $pin : [continue]}
  }]
  set inside [view_latency $views $clock fast]
  set added 0
  set previous 0
  for {set step 0} {$step < 40} {incr step} {
    estimate_parasitics -placement
    set slices [expr {[mean_latency $slice_pins $clock fast] + $inside}]
    set top [mean_latency $flops $clock fast]
    set gap [expr {$top - $slices}]
    if {$step == 0} {
      puts [format "cts: %s at fast: slices' port registers %.1f ps (pins and %.1f in the view), top's flops %.1f ps" $clock $slices $inside $top]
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
  puts [format "cts: %s balanced with %d delay buffers: slices' port registers %.1f ps, top's flops %.1f ps at fast" $clock $added $slices $top]
}
report_clock_groups

# Repair as on the slice
source $::env(FLOW_DIR)/cts_repair.tcl
report_clock_groups
