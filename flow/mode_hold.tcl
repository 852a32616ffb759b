# Hold repair in shift

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

# Read the shift constraints against the built tree. In shift the tester drives core_clk and
# ring_clk in phase, so their crossings are timed for hold, which the functional constraints of
# the clock tree stage leave out.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "shift hold: before repair"
report_worst_slack -min
report_tns -min

# Repair to the clock tree stage's margin within a cap of its own, and legalise with the flow's padding.
# Keep the flow's cells out, as the clock tree stage does: free, repair took the delay cells
# (HB4xp67, 111 ps at SS) for MAC inputs, whose functional setup then missed by 136 ps (run top-15).
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(FLOW_DIR)/hold_steps.tcl
delay_scan_inputs
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 3 -verbose} message]} {
  puts "shift hold: repair stopped: $message"
}
move_into_core
detailed_placement
check_placement -verbose
global_connect
puts "shift hold: after repair"
report_worst_slack -min
report_worst_slack -max
report_tns -min

write_db $::env(RESULTS_DIR)/4_cts.odb
