# Setup repair after detailed placement, at every corner

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
