# cfw_slice constraints for the flow

source $::env(PROJECT_DIR)/sdc/cfw_slice_func.sdc

# Free the shift enable, so that its tree is buffered and shift paths get hold repair. It is
# not an at-speed signal, so it starts at the clock edge.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Drive the clock ports ideally, so that the slice's timing views leave out a driver that the top provides
set_drive 0 [get_ports {core_clk ring_clk}]
