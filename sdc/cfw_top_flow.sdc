# cfw_top constraints for the flow

source $::env(PROJECT_DIR)/sdc/cfw_top_func.sdc

# Free the test controls, so that repair buffers their nets and shift paths get hold repair. Under
# case analysis their nets were left unbuffered, at 4 to 5 ns of slew. Neither is an at-speed
# signal, so each starts at the clock edge.
unset_case_analysis [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en}]
# Leave their setup out of repair: both are static while the core clock runs at speed, scan_en is
# timed at the shift clock in shift mode, and test_mode is held in every mode.
set_false_path -setup -from [get_ports {test_mode scan_en}]
