# Timing view of a routed level with its output arcs as timed

source $::env(FEC_FLOW)/lib/routed_views.tcl

# Set the clocked output arcs as the session times them
source $::env(FEC_FLOW)/lib/output_arcs.tcl
::set_output_arcs $folder/$::env(DESIGN_NAME)_$corner.lib $spef
