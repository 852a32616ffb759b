# Setup repair after global placement

# Repair setup on the placed netlist ahead of legalisation, both corners at once. The passes are
# bounded so that a path the RTL must fix does not hold the run for an hour.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $::env(PLACE_REPAIR_ITERATIONS) -verbose
report_worst_slack -max
report_tns
