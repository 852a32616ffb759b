# cfw_top clock trees

# Estimate clock wires on M5, where the trees are routed
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give each sample stage column a tap of its own, at its middle. The tap is no buffer of the tree
# builder's list, so the builder builds the column's tree below it and balances the tap by its
# insertion, where the stock tree reached the columns 175 ps apart at FF.
foreach stage {u_sample_in u_sample_mid1 u_sample_mid2 u_sample_out} {
  set pins {}
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match $stage/* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lappend pins [sta::find_pin [[$inst findITerm CLK] getName]]
    lappend xs [[$inst getBBox] xMin]
    lappend ys [[$inst getBBox] yMin]
  }
  if {![llength $pins]} { error "cts: no registers in $stage" }
  set x [expr {double([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 / $dbu}]
  set y [expr {double([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 / $dbu}]
  insert_buffer -net core_clk -load_pins $pins -buffer_cell $::env(CTS_TAP_BUFFER) -location [list $x $y] \
    -buffer_name ${stage}_clock_tap -net_name ${stage}_clock
  puts [format "cts: %d registers of %s on a tap at %.1f %.1f um" [llength $pins] $stage $x $y]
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
