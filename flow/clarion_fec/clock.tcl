# Chip clock tree follow-up

# Count the port budgets from the built tree
set ::clock_tree_built 1
source $::env(FEC_SDC)
estimate_parasitics -placement
report_clock_latency -clock core

# Repair setup and hold against those budgets at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
