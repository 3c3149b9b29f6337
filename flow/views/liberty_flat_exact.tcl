# Timing view of the partition at one corner with its output arcs as timed

source [file dirname [info script]]/liberty_flat.tcl

# Set the clocked output arcs as the session times them
source [file dirname [info script]]/../lib/output_arcs.tcl
::set_output_arcs $views/$level/${level}_$corner.lib $::env(VIEW_SPEF)
