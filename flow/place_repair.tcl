# Setup repair after global placement

# Repair setup on the placed netlist ahead of legalisation, both corners at once
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
report_worst_slack -max
report_tns
