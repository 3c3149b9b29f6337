# Chip netlist edits ahead of the ECO repair

# Repair slew and capacitance at the extracted loads
# The partitions' pins and their diodes load the shared decoder registers more than the estimate.
repair_design_helper

# Give registers that timing repair left on clock trunk nets a leaf buffer again
source $::env(FEC_FLOW)/lib/trunk_leaves.tcl
::trunk_leaves eco_trunk_leaf
