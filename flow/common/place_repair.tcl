# Setup repair after detailed placement, at every corner

# This step's script does not set the cell list, and without it the repair
# sized buffers down to the hold cells.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
