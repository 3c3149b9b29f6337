# Chip netlist edits ahead of the ECO repair

# Repair slew and capacitance at the extracted loads
# The partitions' pins and their diodes load the shared decoder registers more than the estimate.
repair_design_helper
