# cfw_top constraints for the flow

source $::env(PROJECT_DIR)/sdc/cfw_top_func.sdc

# Free the shift enable, so that its tree is buffered and shift paths get hold repair. It is
# not an at-speed signal, so it starts at the clock edge.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
