# Timing view of one corner

source [file dirname [info script]]/libraries.tcl
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# Load the one corner and the final layout
read_view_libraries $corner $level $views
read_db $::env(VIEW_ODB)

# Read the sign-off parasitics of the corner
read_spef $::env(VIEW_SPEF)

# Read the functional constraints without the chip-side driving cells
# The test pins stay free, so that the model keeps the shift arcs too.
set ::env(FEC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the model with the source latency at zero
# write_timing_model counts source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $views/$level/${level}_$corner.lib
report_parasitic_annotation
puts "Views: $corner timing view of $level in $views/$level"
