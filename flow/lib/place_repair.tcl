# Placement-stage setup repair

# Repair setup after the placement-stage buffering
# The stock placement stage only runs repair_design, which builds fanout trees of the smallest
# buffer, so setup repair runs here, before detailed placement legalizes the sized cells.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
report_worst_slack -max
report_tns -max
