# Timing view of the partition at one corner, as flat timing of the chip reads it

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/../lib/write_view.tcl
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# Load the one corner and the final layout
read_view_libraries $corner $level $views
read_db $::env(VIEW_ODB)

# Read the functional constraints without the chip-side driving cells
# The test pins stay free, so that the model keeps the shift arcs too. The port budgets count from the
# clock at the pin, because each input is timed here from a clock edge of its own.
set ::env(FEC_VIEWS) 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Read the sign-off parasitics of the corner after the constraints, as sign-off does
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VIEW_SPEF)] 1]
read_spef $::env(VIEW_SPEF)
sta::set_path_divider /

# Write the model with the derates and the chip's slews in its setup and hold values
::write_view $views/$level/${level}_$corner.lib $corner $::env(VIEW_SLEWS) -library_name ${level}_$corner -cell_name $level
report_parasitic_annotation
puts "Views: $corner timing view of $level in $views/$level, as flat timing reads it"
