# Timing repair after the clock tree

# Read the constraints again against the built tree, so that port budgets count from the mean
# clock arrival at the registers
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Time the scan data and enable inputs of flops and clock gates in shift mode only: at the core
# period their setup would only cost buffers, since each chain hop is a whole 10 ns shift cycle and
# scan_en is held in capture. Hold on them stays.
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SI || lib_pin_name == SE"]
lappend scan_inputs {*}[get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
# At the top, the slices' scan inputs too, which their views time against the core clock
lappend scan_inputs {*}[get_pins -quiet {u_slice*/scan_en u_slice*/scan_in*}]
if {[llength $scan_inputs] == 0} { error "no scan flop input found" }
set_false_path -setup -to $scan_inputs
puts "cts: [llength $scan_inputs] scan inputs left out of setup repair"
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Repair setup at SS, then hold at FF, and legalise
repair_timing_helper -setup
report_worst_slack -max
report_tns
# Cap the hold buffers at 10% of the instances. With test_mode free the tree builder balances the
# SRAM bypass branches too, so the repair needs far fewer buffers than in the first pass. Reaching
# the cap stops repair with an error, and the misses left go on to the repair on the routed database.
if {[catch {repair_timing_helper -hold -max_buffer_percent 10} message]} {
  puts "cts: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns
