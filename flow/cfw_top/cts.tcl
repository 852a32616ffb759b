# cfw_top clock trees

# Estimate clock wires on M5, where the trees are routed
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give each sample stage column taps of its own, one at the middle of each of its equal parts by
# height. A tap is no buffer of the tree builder's list, so the builder builds the part's tree below
# it and balances the tap by its insertion, where the stock tree reached the columns 175 ps apart at
# FF. One tap for a whole column left 56 ps of skew in the columns at FF against 34 ps at SS, since
# the wire of a tree that spans 330 um keeps its delay at FF while the cells speed up (run top-12).
foreach stage {u_sample_in u_sample_mid1 u_sample_mid2 u_sample_out} {
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match $stage/* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lappend flops [list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
  }
  if {![llength $flops]} { error "cts: no registers in $stage" }
  set flops [lsort -integer -index 2 $flops]
  set parts $::env(CTS_SAMPLE_TAPS)
  for {set part 0} {$part < $parts} {incr part} {
    set members [lrange $flops [expr {$part * [llength $flops] / $parts}] [expr {($part + 1) * [llength $flops] / $parts - 1}]]
    set pins [lmap item $members { sta::find_pin [[[lindex $item 0] findITerm CLK] getName] }]
    set xs [lmap item $members { lindex $item 1 }]
    set ys [lmap item $members { lindex $item 2 }]
    set x [expr {double([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 / $dbu}]
    set y [expr {double([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 / $dbu}]
    insert_buffer -net core_clk -load_pins $pins -buffer_cell $::env(CTS_TAP_BUFFER) -location [list $x $y] \
      -buffer_name ${stage}_clock_tap_$part -net_name ${stage}_clock_$part
    puts [format "cts: %d registers of %s on a tap at %.1f %.1f um" [llength $pins] $stage $x $y]
  }
}

# Take the slices' clock pins off the trees, to be joined again on a branch of their own once the
# trees stand
set ::slice_clock_pins {}
foreach clock {core_clk ring_clk} {
  foreach pin [get_pins u_slice*/$clock] {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    dict set ::slice_clock_pins [$iterm getName] [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "cts: [dict size $::slice_clock_pins] slice clock pins off the trees"
