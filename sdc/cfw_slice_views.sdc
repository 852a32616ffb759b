# cfw_slice constraints for its timing views

# Leave out the input drivers, since write_timing_model adds a driver's delay to every arc and the
# top then reads hold from the slice about 25 ps too well
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/sdc/cfw_slice_flow.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
