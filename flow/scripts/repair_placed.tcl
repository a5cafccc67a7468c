# Setup repair on the legal placement, then legalize what it moved or added.
# The stage reads no dont-use list of its own, so the flow's list is set here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
