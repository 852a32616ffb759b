# cfw_top: the sample stage columns against the other core clock flops on the extracted wires

# The tree stage balances each column against the top's other core clock flops on estimated wires.
# Routed, the builder's trees came out later than estimated (leaves on M2 and M3 at about 35 ohm/um
# where the estimate takes M5's 19, and trunks around the slices) while the columns' trunks, alone
# on M5, came out earlier: on top-31 the columns stood 85 to 120 ps before the other flops' mean at
# SS and 44 to 59 ps at FF, and the port registers' skew was 111.7 ps (signoff-top-03). Delay each
# column ahead of its tap on the extracted wires, with the tree stage's own delay buffer, whose
# delay follows the corners as the trees do, until its mean over both corners meets the others'.
source $::env(FLOW_DIR)/cfw_top/cts_report.tcl
set ::clock_estimate 0
source $::env(FLOW_DIR)/cfw_top/clock_procs.tcl

# In a procedure of its own, so that the repair script's variables stay apart
proc eco_balance_columns {} {
  set others [lmap pin [flop_clock_pins *] {
    expr {"core_clk" in [lmap item [get_property $pin clocks] { get_full_name $item }] && ![string match u_sample_* [get_full_name $pin]] ? $pin : [continue]}
  }]
  if {![llength $others]} { error "eco clocks: no core clock flops outside the sample stages" }
  set target [mean_both $others]
  foreach stage {u_sample_in u_sample_mid1 u_sample_mid2 u_sample_out} {
    set taps [get_cells -quiet *${stage}_clock_tap_*]
    if {[llength $taps] != 1} { error "eco clocks: [llength $taps] taps for $stage" }
    set tap [lindex $taps 0]
    set pins [lmap flop [flops_below [sta::sta_to_db_inst $tap]] { sta::find_pin $flop }]
    if {![llength $pins]} { error "eco clocks: no registers below [get_full_name $tap]" }
    set before [expr {[mean_both $pins] - $target}]
    lassign [pin_centre [list [buffer_input $tap]]] x y
    lassign [delay_to [list [buffer_input $tap]] [list $x [expr {$y - 1.0}]] ${stage}_clock_eco_delay $pins $target] added gap
    puts [format "eco clocks: %s, %d registers, %.1f ps from the other flops' mean over both corners, %d delay buffers, %.1f ps after" \
      $stage [llength $pins] $before $added [expr {-$gap}]]
  }
}
eco_balance_columns

# Then each port flop still over a limit from its clock's mean to a leaf nearer it. After top-31's
# route the input stage's out_valid and in_ready of u_ul_bus stood 60 ps after the mean that the
# columns would meet at SS, the only port registers over the specification's 42.7 ps. The limit is
# the specification's less a margin: at the tree stage's 30 ps, a trial on top-31 moved 65 flops,
# most of them ring clock flops 30 to 33 ps from their mean, whose limit is 200 ps.
rehome_port_flops $::env(ECO_PORT_FLOP_LIMIT) $::env(CTS_PORT_FLOP_RADIUS)

# Move hold buffers left at the top's ports into the core ahead of each legalisation. Hold repair
# puts an input's buffers at its port, and the MAC ports on the north edge stand over the slices,
# out of the legaliser's reach: in run top-34 this session stopped with DPL-0036 on one of them, as
# the tree stage had in top-12 before it moved such cells.
source $::env(FLOW_DIR)/hold_steps.tcl
rename detailed_placement eco_stock_detailed_placement
proc detailed_placement {args} {
  move_into_core
  eco_stock_detailed_placement {*}$args
}
