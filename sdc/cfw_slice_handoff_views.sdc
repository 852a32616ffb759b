# cfw_slice constraints for the timing views of the routed slice (hand-off and the top's sign-off)

source $::env(PROJECT_DIR)/sdc/cfw_slice_views.sdc

# Leave the test mode free, so that the views hold the arcs of every mode. With test_mode held at 0,
# the clock gate of the descriptor SRAM's bypass registers passes no edge, and chain 13's lockup
# latch behind it gives scan_out[13] no arc: the top's shift mode then finds chain 13's hops
# between slices unconstrained (flow gate of run top-06).
unset_case_analysis [get_ports test_mode]
