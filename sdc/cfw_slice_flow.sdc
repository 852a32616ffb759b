# cfw_slice constraints for the flow

# Keep the functional setup check from scan_in, which sign-off's functional constraints drop
set ::cfw_flow_constraints 1
source $::env(PROJECT_DIR)/sdc/cfw_slice_func.sdc

# Free the test pins, so that repair buffers their nets and the tree builder and hold repair see
# the clocks and paths of shift and capture too. Neither is an at-speed signal, so both start at
# the clock edge.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# Drive the clock ports ideally, so that the slice's timing views leave out a driver that the top provides
set_drive 0 [get_ports {core_clk ring_clk}]

# Cap the fanout that repair leaves on a net: in signoff-05, 236 of the 302 slew misses at SS sat on
# eight buffered nets of 69 to 128 loads, and the worst setup path crossed the register unit's
# address decode through buffers of 42 and 20 loads. Sign-off's constraints set no fanout limit.
set_max_fanout 24 [current_design]
